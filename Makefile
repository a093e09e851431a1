SHELL := /bin/bash
NUM_CORES ?= 8
MULTS_PER_COLUMN ?= 2
BUILD_DIR ?= build/lemnos_tf
RTL_LIST ?= rtl/files.f
CHECK_DB ?= $(BUILD_DIR)/global_place.odb

export NUM_CORES MULTS_PER_COLUMN BUILD_DIR RTL_LIST
export TMPDIR := /tmp

STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
OPENROAD := openroad -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_splash -gui

# STAGE KEYS
# Each stage reruns when the content of its inputs changes. A key hashes the previous
# stage's key with the stage's own files, and names the stamp that the stage leaves,
# so file dates play no part.
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)
settings_part = <(awk '/^\# [A-Z ]+$$/ {keep = ($$0 ~ /^\# ($(1))$$/)} keep' flow/settings.tcl)
rtl_files := $(sort $(shell find rtl $(dir $(RTL_LIST)) -type f 2>/dev/null))
tools := <(yosys -V; openroad -version; echo $$PDK_ROOT)

SYNTH_KEY := $(call key,$(MULTS_PER_COLUMN),$(rtl_files) flow/synth.tcl $(call settings_part,DESIGN|KIT|SYNTHESIS) $(tools))
FLOW_FILES := flow/settings.tcl flow/common.tcl
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),$(FLOW_FILES) flow/floorplan.tcl)
CONSTRAINTS_KEY := $(call key,$(FLOORPLAN_KEY),flow/check_constraints.tcl $(wildcard constraints/*))
MACROS_KEY := $(call key,$(CONSTRAINTS_KEY),flow/macros.tcl)
PINS_KEY := $(call key,$(MACROS_KEY),flow/pins.tcl)
SCAN_KEY := $(call key,$(PINS_KEY),flow/scan.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),flow/pdn.tcl)
GLOBAL_PLACE_KEY := $(call key,$(PDN_KEY),flow/global_place.tcl)
DETAIL_PLACE_KEY := $(call key,$(GLOBAL_PLACE_KEY),flow/detail_place.tcl)
TIMING_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/report_timing.tcl)
ROUTE_CHECK_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/route_check.tcl)

stamp = $(STAMP_DIR)/$(1).$($(2)_KEY)

# A stage: remove its old stamp, run, keep the log, and leave the new stamp.
define run_stage
	@mkdir -p $(STAMP_DIR) $(LOG_DIR)
	@rm -f $(STAMP_DIR)/$(1).*
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(LOG_DIR)/$(1).log 2>&1; then \
	  tail -n 30 $(LOG_DIR)/$(1).log; echo "== $(1) failed, log in $(LOG_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "== $(1) done in $$(( $$(date +%s) - start )) s"
	@touch $@
endef

.PHONY: synth constraints floorplan gpl place timing route_check check_floorplan

synth: $(call stamp,synth,SYNTH)
constraints: $(call stamp,constraints,CONSTRAINTS)
floorplan: $(call stamp,pdn,PDN)
gpl: $(call stamp,global_place,GLOBAL_PLACE)
place: $(call stamp,detail_place,DETAIL_PLACE) timing route_check
	@$(MAKE) --no-print-directory check_floorplan CHECK_DB=$(BUILD_DIR)/detail_place.odb
timing: $(call stamp,timing,TIMING)
route_check: $(call stamp,route_check,ROUTE_CHECK)

# STAGES
$(call stamp,synth,SYNTH):
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(call stamp,floorplan,FLOORPLAN): | $(call stamp,synth,SYNTH)
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(call stamp,constraints,CONSTRAINTS): | $(call stamp,floorplan,FLOORPLAN)
	$(call run_stage,constraints,for mode in func bist shift; do MODE=$$mode $(OPENROAD) flow/check_constraints.tcl || exit 1; done)

$(call stamp,macros,MACROS): | $(call stamp,constraints,CONSTRAINTS)
	$(call run_stage,macros,$(OPENROAD) flow/macros.tcl)

$(call stamp,pins,PINS): | $(call stamp,macros,MACROS)
	$(call run_stage,pins,$(OPENROAD) flow/pins.tcl)

$(call stamp,scan,SCAN): | $(call stamp,pins,PINS)
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(call stamp,pdn,PDN): | $(call stamp,scan,SCAN)
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(call stamp,global_place,GLOBAL_PLACE): | $(call stamp,pdn,PDN)
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(call stamp,detail_place,DETAIL_PLACE): | $(call stamp,global_place,GLOBAL_PLACE)
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(call stamp,timing,TIMING): | $(call stamp,detail_place,DETAIL_PLACE)
	$(call run_stage,timing,for mode in func bist shift; do MODE=$$mode $(OPENROAD) flow/report_timing.tcl || exit 1; done)
	@grep -h "^Placed timing" $(LOG_DIR)/timing.log

$(call stamp,route_check,ROUTE_CHECK): | $(call stamp,detail_place,DETAIL_PLACE)
	$(call run_stage,route_check,$(OPENROAD_GUI) flow/route_check.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LOG_DIR)/route_check.log

check_floorplan: $(if $(findstring global_place,$(CHECK_DB)),gpl)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

include test.mk
