#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
harness=${HARNESS:-stereo_scan_equivalence}
revised=${1:-rtl/stereo_scan.sv}
work=${WORK:-build/$harness}

# HARNESSES
# The window edges against the scan that compared positions, and the stop decision
# against the scan that counted its hits. Each names the assertions it writes.
# A design is a parameter setting of the harness, the number of assertions that it
# writes and the wires cut from their drivers (- for none).
case $harness in
  stereo_scan_equivalence)      reference=${REFERENCE:-9bd6c03}; designs="-:9:-" ;;
  stereo_scan_stop_equivalence) reference=${REFERENCE:-6ba37fb}
    designs="RUN_ASSUMED=0:10:- RUN_ASSUMED=1:1:reference.hit,revised.hit" ;;
  *) echo "FAIL stereo scan equivalence: no harness $harness"; exit 1 ;;
esac

# SOURCES
# The reference is the stereo scan of the given commit, renamed so that both
# revisions can stand in one harness.
rm -rf "$work"
mkdir -p "$work"
if ! git show "$reference:rtl/stereo_scan.sv" > "$work/reference.sv"; then
  echo "FAIL stereo scan equivalence: no rtl/stereo_scan.sv at $reference"
  exit 1
fi
sed -i 's/^module stereo_scan (/module stereo_scan_reference (/' "$work/reference.sv"
grep -q '^module stereo_scan_reference (' "$work/reference.sv" || {
  echo "FAIL stereo scan equivalence: the reference module was not renamed"; exit 1; }
cp "$revised" "$work/revised.sv"

# ASSERTIONS
# Each assertion is proved on its own with every assumption in place, which
# keeps each SAT problem to one candidate's compares.
cd "$work"
failed=0
total=0
number=0
for design in $designs; do
  IFS=: read -r setting written cut <<< "$design"
  override=""
  [ "$setting" = "-" ] || override="-G $setting"
  exposed=""
  [ "$cut" = "-" ] || exposed="expose -cut $(sed 's/\([^,]*\),*/w:\1 /g' <<< "$cut")"
  script=design_$((number + 1)).ys
  cat > "$script" <<EOF
read_slang --top $harness $override reference.sv revised.sv $root/checks/$harness.sv
prep -flatten -top $harness
async2sync
chformal -lower
chformal -cover -remove
$exposed
opt_clean
EOF

  yosys -p "script $script; select -list t:\$assert" > "$script.log" 2>&1
  grep "^$harness/" "$script.log" > assertions.txt
  count=$(grep -c "^$harness/" assertions.txt)
  if [ "$count" -ne "$written" ]; then
    echo "FAIL stereo scan equivalence: $count assertions found in design $setting where $written are written, log in $work/$script.log"
    exit 1
  fi
  total=$((total + count))

  for assertion in $(cat assertions.txt); do
    number=$((number + 1))
    log=assertion_$number.log
    timeout 600 yosys -p "script $script; sat -seq 1 -prove-asserts -set-assumes * t:\$assert %d $assertion %u" > "$log" 2>&1
    status=$?
    imported=$(grep -c '^Import proof for assert' "$log")
    if [ $status -eq 0 ] && [ "$imported" -eq 1 ] && grep -q 'no model found: SUCCESS' "$log"; then
      echo "proved ($setting): $(grep '^Import proof for assert' "$log" | sed 's/Import proof for assert: //')"
    else
      echo "not proved ($setting): $assertion (status $status, log in $work/$log)"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL stereo scan equivalence: $failed of $total assertions not proved"
  exit 1
fi
echo "PASS stereo scan equivalence: $harness, $revised against $reference"
