#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

NETLIST=${CHECK_NETLIST:-${BUILD_DIR:-build/lemnos_tf}/final.v}
ACTIVITY_DIR=${ACTIVITY_DIR:-build/power/activity}
BUILD_JOBS=${BUILD_JOBS:-2}
LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FILES="tb/jtag_driver.sv tb/ring_master.sv tb/stream_driver.sv tb/track_checker.sv tb/lemnos_tf_tb.sv"
export TMPDIR=/tmp

fail() {
  echo "FAIL activity: $*"
  exit 1
}

[ $# -gt 0 ] || fail "usage: $0 workload|virus|mbist|idle..."
needs_bench=0
needs_idle=0
needs_virus=0
for run in "$@"; do
  case $run in
    workload|mbist) needs_bench=1 ;;
    virus) needs_bench=1; needs_virus=1 ;;
    idle) needs_idle=1 ;;
    *) fail "unknown run $run" ;;
  esac
done
[ -f "$NETLIST" ] || fail "netlist $NETLIST not found"
mkdir -p "$ACTIVITY_DIR"

# CELL MODELS
# Builds and runs are keyed by the content of their inputs, so that the power and
# IR checks share one simulation of each run.
key=$( (cat "$NETLIST" checks/power_ratio_cells.py checks/power_ratio_activity.sh checks/saif_window.py "$LIBERTY" \
  "$SRAM_DIR"/RM_IHPSG13_1P_512x*_c2_bm_bist.v; verilator --version) | sha256sum | cut -c1-16)
bench_key=$(cat $BENCH_FILES | sha256sum | cut -c1-8)
idle_key=$(sha256sum < checks/idle_tb.sv | cut -c1-8)
cells=$ACTIVITY_DIR/cells_$key.v
if [ ! -f "$cells" ]; then
  rm -f "$ACTIVITY_DIR"/cells_*.v
  python3 checks/power_ratio_cells.py "$LIBERTY" "$cells.tmp" "$NETLIST" || fail "cell models not written"
  mv "$cells.tmp" "$cells"
fi

# SIMULATORS
# The bench stays unchanged, and a wrapper around it dumps the run, or the window
# between two times. A testbench cannot be left out of the trace, because that
# would leave out the design under it too, so only the memory arrays are. Names
# that begin with an underscore, as most cells of the netlist do, are traced only
# on request.
write_wrapper() {
  cat > "$1" <<'EOF'
`timescale 1ns/1ps
module activity_top;
  lemnos_tf_tb bench ();
  string saif_file = "activity.saif";
  real   from_ns = 0.0;
  real   to_ns = 0.0;
  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
    $dumpfile(saif_file);
    #(from_ns);
    $dumpvars(0, bench.dut);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $display("WINDOW END at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
EOF
}

build() {
  local kind=$1 dir=$ACTIVITY_DIR/$1_$2 top sources
  [ -x "$dir/obj/sim" ] && return 0
  rm -rf "$ACTIVITY_DIR/$kind"_*
  mkdir -p "$dir"
  printf '`verilator_config\ntracing_off -file "*core_behavioral*"\n' > "$dir/trace.vlt"
  if [ "$kind" = bench ]; then
    top=activity_top
    write_wrapper "$dir/activity_top.sv"
    sources="$BENCH_FILES $dir/activity_top.sv"
  else
    top=idle_tb
    sources=checks/idle_tb.sv
  fi
  verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-ZERODLY \
    --top-module $top --Mdir "$dir/obj" -o sim -j "$BUILD_JOBS" --output-split 20000 --output-groups 16 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$dir/trace.vlt" "$SRAM_DIR"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$SRAM_DIR"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$SRAM_DIR"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$cells" "$NETLIST" $sources > "$dir/build.log" 2>&1
}

start=$(date +%s)
pids=()
[ $needs_bench = 1 ] && { build bench "$key$bench_key" & pids+=($!); }
[ $needs_idle = 1 ] && { build idle "$key$idle_key" & pids+=($!); }
for pid in "${pids[@]}"; do
  wait "$pid" || build_failed=1
done
[ -z "${build_failed:-}" ] || fail "Verilator build failed, logs in $ACTIVITY_DIR/*_$key*/build.log"
echo "Simulators ready in $(( $(date +%s) - start )) s"

# RUNS
# A bench run counts only when it passes on the netlist.
simulate() {
  local run=$1 saif=$ACTIVITY_DIR/$1.saif log=$ACTIVITY_DIR/$1.log begin run_key
  run_key=$key$bench_key
  [ "$run" = idle ] && run_key=$key$idle_key
  if [ -f "$saif" ] && [ "$(cat "$ACTIVITY_DIR/$run.key" 2>/dev/null)" = "$run_key" ]; then
    echo "Run $run: activity of key $run_key reused"
    return 0
  fi
  rm -f "$saif" "$ACTIVITY_DIR/$run.key"
  begin=$(date +%s)
  if [ "$run" = idle ]; then
    "$ACTIVITY_DIR/idle_$run_key/obj/sim" +saif="$saif.tmp" > "$log" 2>&1
    grep -q "^IDLE DONE" "$log" || { echo "Run idle did not finish, log in $log"; return 1; }
  else
    "$ACTIVITY_DIR/bench_$run_key/obj/sim" +test=$run +period_ns=8.695 +saif="$saif.tmp" > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      echo "Run $run failed on the netlist, log in $log"
      return 1
    fi
  fi
  [ -s "$saif.tmp" ] || { echo "Run $run wrote no activity"; return 1; }
  mv "$saif.tmp" "$saif"
  echo "$run_key" > "$ACTIVITY_DIR/$run.key"
  echo "Run $run: simulated in $(( $(date +%s) - begin )) s, $(grep -m1 DURATION "$saif")"
}

# POWER VIRUS
# The power virus is the workload's saturated events alone: the window from the first
# to the last track beat of its saturated events, as the workload run prints them.
# Verilator's SAIF has no $dumpoff and counts the time before $dumpvars as T0, so a
# second run of the same simulator traces from the window's start and ends at its
# end, and that time is taken out of DURATION and every T0. Up to the window's end it
# is the same simulation as the workload run, which must have passed.
window_figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$ACTIVITY_DIR/workload.log"
}

simulate_virus() {
  local saif=$ACTIVITY_DIR/virus.saif log=$ACTIVITY_DIR/virus.log run_key from_ns to_ns begin
  run_key=$key$bench_key
  if [ -f "$saif" ] && [ "$(cat "$ACTIVITY_DIR/virus.key" 2>/dev/null)" = "$run_key" ]; then
    echo "Run virus: activity of key $run_key reused"
    return 0
  fi
  rm -f "$saif" "$ACTIVITY_DIR/virus.key"
  from_ns=$(window_figure virus_from_ns)
  to_ns=$(window_figure virus_to_ns)
  if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "Run virus: no FIGURE virus_from_ns and virus_to_ns in $ACTIVITY_DIR/workload.log"
    return 1
  fi
  begin=$(date +%s)
  "$ACTIVITY_DIR/bench_$run_key/obj/sim" +test=workload +period_ns=8.695 +saif="$saif.tmp" \
    +window_from_ns="$from_ns" +window_to_ns="$to_ns" > "$log" 2>&1
  if ! grep -q "^WINDOW END" "$log" || grep -qE "ERROR|BENCH FAIL" "$log"; then
    echo "Run virus did not reach the end of its window cleanly, log in $log"
    return 1
  fi
  python3 checks/saif_window.py "$saif.tmp" "$saif.window" "$from_ns" "$to_ns" || return 1
  mv "$saif.window" "$saif"
  rm -f "$saif.tmp"
  echo "$run_key" > "$ACTIVITY_DIR/virus.key"
  echo "Run virus: simulated in $(( $(date +%s) - begin )) s, $(grep -m1 DURATION "$saif")"
}

pids=()
for run in "$@"; do
  [ "$run" = virus ] && continue
  simulate "$run" &
  pids+=($!)
done
if [ $needs_virus = 1 ] && [[ " $* " != *" workload "* ]]; then
  simulate workload &
  pids+=($!)
fi
for pid in "${pids[@]}"; do
  wait "$pid" || run_failed=1
done
[ -z "${run_failed:-}" ] || fail "a run failed"
if [ $needs_virus = 1 ]; then
  simulate_virus || fail "no power virus activity"
fi
exit 0
