#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source checks/common.sh
power_inputs
IDLE_RUN=${IDLE_RUN:-idle}
LIMIT_PCT=15
MIN_ANNOTATED_PCT=95

fail() {
  echo "FAIL power_ratio: $*"
  exit 1
}

[ -f "$CHECK_DB" ] || fail "database $CHECK_DB not found"
[ "$ESTIMATE" = 1 ] || [ -f "$CHECK_SPEF" ] || fail "SPEF $CHECK_SPEF not found (ESTIMATE=1 estimates instead)"
case $IDLE_RUN in
  idle|workload) ;;
  *) fail "IDLE_RUN must be idle or workload" ;;
esac
mkdir -p "$POWER_DIR"
start=$(date +%s)

# ACTIVITY
checks/power_ratio_activity.sh idle virus || fail "no activity"

# POWER
measure() {
  local scope=activity_top/bench/dut
  [ "$2" = idle ] && scope=idle_tb/dut
  POWER_CASE=$1 POWER_SAIF=$ACTIVITY_DIR/$2.saif POWER_SCOPE=$scope \
    timeout 3600 openroad -no_splash -exit checks/power_ratio.tcl > "$POWER_DIR/power_$1.log" 2>&1 &
}
measure idle "$IDLE_RUN"
idle_pid=$!
measure virus virus
virus_pid=$!
wait $idle_pid || fail "power of idle not reported, log in $POWER_DIR/power_idle.log"
wait $virus_pid || fail "power of the power virus not reported, log in $POWER_DIR/power_virus.log"

# RATIO
read_figures() {
  grep -h "^POWER $1 " "$POWER_DIR/power_$1.log" | tail -n 1
}
idle=$(read_figures idle)
virus=$(read_figures virus)
[ -n "$idle" ] && [ -n "$virus" ] || fail "no POWER line in $POWER_DIR/power_*.log"
grep -m1 "^Parasitics" "$POWER_DIR/power_virus.log"
echo "Database $CHECK_DB, netlist $CHECK_NETLIST, typical corner, idle activity from run $IDLE_RUN"
python3 - "$idle" "$virus" "$LIMIT_PCT" "$MIN_ANNOTATED_PCT" "$(( $(date +%s) - start ))" <<'EOF'
import sys

idle, virus, limit, least, seconds = sys.argv[1:]
figures = {}
for line in (idle, virus):
    words = line.split()
    values = dict(zip(words[2::2], words[3::2]))
    figures[words[1]] = values
    share = 100.0 * int(values["annotated"]) / int(values["pins"])
    print(f"{words[1]:9s} standard cells {float(values['cells_mw']):8.3f} mW, macros {float(values['macro_mw']):7.3f} mW, "
          f"{values['annotated']} of {values['pins']} pins annotated ({share:.1f}%)")
    if share < float(least):
        print(f"FAIL power_ratio: {words[1]} activity annotates {share:.1f}% of pins, below {least}%")
        sys.exit(1)
ratio = 100.0 * float(figures["idle"]["cells_mw"]) / float(figures["virus"]["cells_mw"])
verdict = "PASS" if ratio <= float(limit) else "FAIL"
print(f"{verdict} power_ratio: idle standard-cell power is {ratio:.2f}% of the power virus's "
      f"(limit {limit}%), {seconds} s")
sys.exit(0 if verdict == "PASS" else 1)
EOF
