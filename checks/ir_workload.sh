#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source checks/common.sh
power_inputs
IR_DIR=$POWER_DIR/ir_workload
SUPPLY_MV=1200
LIMIT_MV=${IR_LIMIT_MV:-24}
VIRUS_SCALE=1.25
MIN_ANNOTATED_PCT=95
VIEW_DIR=
if [ "${1:-}" = "--views" ]; then
  VIEW_DIR=${2:?usage: $0 [--views DIR]}
fi

fail() {
  echo "FAIL ir_workload: $*"
  exit 1
}

[ -f "$CHECK_DB" ] || fail "database $CHECK_DB not found"
[ -f "$CHECK_SPEF" ] || fail "SPEF $CHECK_SPEF not found"
mkdir -p "$IR_DIR"
start=$(date +%s)

# ACTIVITY
checks/power_ratio_activity.sh workload virus || fail "no activity"
python3 checks/workload_saturation.py "$ACTIVITY_DIR/workload.saif" "$ACTIVITY_DIR/workload.log" \
  > "$IR_DIR/saturation.log" 2>&1
status=$?
tail -n 1 "$IR_DIR/saturation.log"
[ $status -eq 0 ] || fail "the workload is not a power virus, see $IR_DIR/saturation.log"

# GRID ANALYSIS
# The session is keyed by the content of its inputs, so that the views stage and the
# check share one analysis.
key=$( (echo "$ESTIMATE"; cat "$CHECK_DB" "$CHECK_SPEF" "$ACTIVITY_DIR/virus.key" checks/ir_workload.tcl checks/ir_session.tcl \
  checks/power_ratio_session.tcl flow/settings.tcl constraints/func.sdc) | sha256sum | cut -c1-16)
if [ "$(cat "$IR_DIR/analysis.key" 2>/dev/null)" = "$key" ] && grep -qs "^IR workload done" "$IR_DIR/workload.log"; then
  echo "Grid analysis of key $key reused"
else
  rm -f "$IR_DIR"/analysis.key "$IR_DIR"/workload.log "$IR_DIR"/*.csv "$IR_DIR"/instances.tsv
  IR_DIR=$IR_DIR IR_SAIF=$ACTIVITY_DIR/virus.saif IR_SCOPE=activity_top/bench/dut \
    timeout 3600 openroad -no_splash -exit checks/ir_workload.tcl > "$IR_DIR/workload.log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q "^IR workload done" "$IR_DIR/workload.log" ||
    fail "grid analysis failed (status $status), log in $IR_DIR/workload.log"
  echo "$key" > "$IR_DIR/analysis.key"
fi

# MAPS AND HOT SPOTS
python3 checks/ir_maps.py "$IR_DIR" --run "${IR_RUN:-$CHECK_DB}" ${VIEW_DIR:+--views "$VIEW_DIR"} \
  > "$IR_DIR/hot_spots.txt" 2>&1 || fail "maps not drawn, log in $IR_DIR/hot_spots.txt"

# RESULT
# Static drop is linear in the cell currents, so the drop at 1.25 times the power is
# 1.25 times the drop solved at the power virus's own power.
grep -m1 "^Parasitics" "$IR_DIR/workload.log"
echo "Database $CHECK_DB, netlist $CHECK_NETLIST, typical corner, kit resistances, rails fed at their TopMetal2 pins"
python3 - "$IR_DIR" "$SUPPLY_MV" "$LIMIT_MV" "$VIRUS_SCALE" "$MIN_ANNOTATED_PCT" "$(( $(date +%s) - start ))" <<'EOF'
import re
import sys

folder, supply_mv, limit_mv, scale, least, seconds = sys.argv[1], *map(float, sys.argv[2:6]), sys.argv[6]
text = open(f"{folder}/workload.log").read()
power = re.search(r"^POWER workload cells_mw (\S+) macro_mw (\S+) total_mw (\S+) annotated (\d+) pins (\d+)", text, re.M)
if not power:
    print(f"FAIL ir_workload: no power figure in {folder}/workload.log")
    sys.exit(1)
total_mw = float(power.group(3))
share = 100.0 * int(power.group(4)) / int(power.group(5))
print(f"power virus {total_mw:.3f} mW ({float(power.group(1)):.3f} mW standard cells, "
      f"{float(power.group(2)):.3f} mW macros), {share:.1f}% of pins annotated")
problems = []
if share < least:
    problems.append(f"activity annotates {share:.1f}% of pins, below {least}%")
for net in ("VDD", "VSS"):
    marker = f"IR workload {net}\n"
    report = text.split(marker, 1)[1] if marker in text else ""
    drop = re.search(r"Worstcase IR drop:\s*(\S+)\s*V", report)
    solved = re.search(r"Total power\s*:\s*(\S+)\s*W", report)
    if not drop or not solved:
        problems.append(f"no IR report of {net} in {folder}/workload.log")
        continue
    # Every instance's current must have reached the grid.
    solved_mw = 1e3 * float(solved.group(1))
    if abs(solved_mw - total_mw) > 0.01 * total_mw:
        problems.append(f"{net} grid carries {solved_mw:.3f} mW of the {total_mw:.3f} mW")
    drop_mv = 1e3 * float(drop.group(1))
    virus_mv = scale * drop_mv
    verdict = "pass" if virus_mv <= limit_mv else "FAIL"
    print(f"{net}: {drop_mv:.2f} mV at the power virus's power, {virus_mv:.2f} mV ({100 * virus_mv / supply_mv:.3f}%) "
          f"at {scale} times, limit {limit_mv:g} mV: {verdict}")
    if virus_mv > limit_mv:
        problems.append(f"{net} drops {virus_mv:.2f} mV at {scale} times the power virus's power, above {limit_mv:g} mV")
for problem in problems:
    print(f"FAIL ir_workload: {problem}")
if problems:
    sys.exit(1)
print(f"PASS ir_workload: static drop within {limit_mv:g} mV on both rails at {scale} times the "
      f"power virus's power, {seconds} s")
EOF
status=$?
grep -E "^(DROP|POWER|CLOCK) hot spots" "$IR_DIR/hot_spots.txt"
exit $status
