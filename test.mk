# VERIFICATION AND CI
SIGNOFF_CORES ?= 6
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

include model/cases.mk

.PHONY: bench bench-limits early test signoff

# FULL SIGN-OFF
# The whole build from synthesis to the GDS, then the sign-off command in every mode
# and corner, with the hand-off views and the project's own checks built beside it.
# Every check runs, and the count and the verdict close the log.
OWN_CHECKS := check_scan check_reset check_clocks check_topmetal2 check_power check_ir_bist check_saturation check_ir check_floorplan

signoff: final
	@mkdir -p $(SIGNOFF_OUT)
	@echo "== signoff run, log in $(SIGNOFF_OUT)/full.log"
	@signoff run signoff/lemnos_tf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & \
	run=$$!; \
	passed=0; failed=0; \
	$(MAKE) --no-print-directory views || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  echo "== own check $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_DB=$(BUILD_DIR)/final.odb; then \
	    passed=$$((passed + 1)); echo "== $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$check FAILED"; \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	status=0; wait $$run || status=1; \
	grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(SIGNOFF_OUT)/full.log; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

bench:
	signoff run signoff/lemnos_tf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# DIRECT BENCH
# The bench built from design.json alone, for short runs with plusargs of one's own.
# The kit's model of the clock gate cell leaves its delayed clock undriven under
# Verilator, so tb/clock_gate_cell.sv stands in for it.
BENCH_DIR := build/bench
BENCH_JOBS ?= 4
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,\
  core_behavioral_bm_bist.v 512x32_c2_bm_bist.v 512x64_c2_bm_bist.v)
design_field = $(shell $(PYTHON) -c 'import json; v = json.load(open("design.json"))$(1); print(*(v if type(v) is list else [v]))')
BENCH_SOURCES := $(SRAM_MODELS) tb/clock_gate_cell.sv $(call design_field,["files"]) \
  $(call design_field,["bench"]["files"])
BENCH_PERIOD := $(call design_field,["clocks"][0]["period_ns"])

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --top-module lemnos_tf_tb --Mdir $(BENCH_DIR)/obj -o bench -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# LIMIT CHECKS OF THE BENCH
# Each run passes at the specification's limit. With the limit set one step below
# the figure that it measured, it must fail on its own check and on nothing else.
# The slowest roads of latency_full have more stereo clusters ahead than the
# 28 cycles cover, and their own limits are higher, so that run is tightened
# with +latency_ceiling, which caps every road.
# A limit above the specification's must be refused, and a latency road that gives
# no track (every track cut) must fail rather than drop out of the figure.
LIMIT_RUNS := latency:road_latency_cycles:latency_limit:R4_stereo_scan_latency:1 \
  latency_full:road_latency_cycles:latency_ceiling:SR2_latency_full_superstrips:1 \
  workload:fit_cycles_per_combination:fit_limit:R2_fit_rate:0.001

bench-limits: $(BENCH_DIR)/obj/bench
	@passed=0; failed=0; \
	for entry in $(LIMIT_RUNS); do \
	  IFS=: read -r run figure plusarg check step <<< "$$entry"; \
	  log=$(BENCH_DIR)/$$run; \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD) > $$log.log 2>&1; \
	  measured=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name {print $$3}' $$log.log); \
	  echo "== $$run: $$(grep -E '^FIGURE|^CHECK '$$check' ' $$log.log | paste -sd ' ')"; \
	  if [ "$$(grep -v '^- ' $$log.log | tail -n 1)" != "BENCH PASS" ] || [ -z "$$measured" ]; then \
	    echo "== $$run FAILED at the specification's limit, log in $$log.log"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  limit=$$(awk -v value=$$measured -v step=$$step 'BEGIN {print value - step}'); \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD) +$$plusarg=$$limit > $$log.tight.log 2>&1; \
	  status=$$?; \
	  echo "== $$run +$$plusarg=$$limit (exit $$status)"; \
	  grep -E "^FIGURE|ERROR|^RESULT|^BENCH" $$log.tight.log; \
	  if [ $$status -ne 0 ] && grep -q "ERROR check $$check: " $$log.tight.log && \
	     grep -q "^RESULT .* 1 errors (bench 1, tracks 0, ring 0, tap 0)" $$log.tight.log && \
	     grep -q "^BENCH FAIL" $$log.tight.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "== $$run did not fail on $$check alone, log in $$log.tight.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	log=$(BENCH_DIR)/loose; \
	$(BENCH_DIR)/obj/bench +test=latency +period_ns=$(BENCH_PERIOD) +latency_limit=1000 +fit_limit=1000 > $$log.log 2>&1; \
	status=$$?; \
	echo "== latency +latency_limit=1000 +fit_limit=1000 (exit $$status)"; \
	grep -E "ERROR|^BENCH" $$log.log; \
	if [ $$status -ne 0 ] && grep -q "above the specification's" $$log.log && grep -q "^BENCH FAIL" $$log.log; then \
	  passed=$$((passed + 1)); \
	else \
	  echo "== a loosened limit was not refused, log in $$log.log"; failed=$$((failed + 1)); \
	fi; \
	log=$(BENCH_DIR)/cut; \
	rm -rf $$log; mkdir -p $$log; cp -r tests/cases/latency $$log/; \
	sed -i 's/^04 ffffffff$$/04 00000000/' $$log/latency/registers.hex; \
	$(BENCH_DIR)/obj/bench +test=latency +period_ns=$(BENCH_PERIOD) +cases=$$log > $$log.log 2>&1; \
	status=$$?; \
	echo "== latency with CHI2_CUT 0 (exit $$status)"; \
	grep -m 2 "ERROR latency road" $$log.log; grep -E "^RESULT|^BENCH" $$log.log; \
	if [ $$status -ne 0 ] && grep -q "ERROR latency road .*: 0 beats within 400 cycles" $$log.log && \
	   grep -q "^BENCH FAIL" $$log.log; then \
	  passed=$$((passed + 1)); \
	else \
	  echo "== a road without its track was not caught, log in $$log.log"; failed=$$((failed + 1)); \
	fi; \
	echo "bench limits: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

early: stitch
	signoff run signoff/lemnos_tf.toml --early $(BUILD_DIR)/stitch.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# Every step runs even after a failure, and the count closes the log.
test:
	@passed=0; failed=0; \
	for step in check-model check-cases bench bench-limits stitch constraints early check_floorplan; do \
	  echo "== test step $$step"; \
	  if $(MAKE) --no-print-directory $$step CHECK_DB=$(BUILD_DIR)/stitch.odb; then \
	    passed=$$((passed + 1)); echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
