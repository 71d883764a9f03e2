# Concarneau-LTM build

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := ltm
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

NUM_THREADS ?= 4
PLACE_THREADS ?= $(NUM_THREADS)

# Sources and settings
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC)
FLOW_DIR ?= flow
FLOW_SHARED := $(filter-out $(wildcard $(FLOW_DIR)/[0-9]_*.tcl),$(wildcard $(FLOW_DIR)/*.tcl))
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
CHECK_FLOORPLAN ?= scripts/check_floorplan.py

include tools/tools.mk

.PHONY: all synth floorplan place cts cases test sim bench early equivalence check-floorplan \
	check-vt pipeline-slack picture ci signoff clean FORCE

all: place equivalence early check-floorplan check-vt picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/7_place.odb
cts: $(BUILD)/8_cts.odb

$(BUILD) $(LOGS) $(REPORTS) $(STAMPS):
	mkdir -p $@

# Synthesis
$(STAMPS)/1_synth: FORCE | $(STAMPS)
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL"; exit 1; }
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) $(wildcard design.json) $(RTL_FILES) $(FUNC_SDC) -- $(SYNTH)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth | $(LOGS) $(REPORTS)
	@scripts/run_step.sh synth $(LOGS)/1_synth.log $(SYNTH)
	@$(call synth_summary,$(LOGS)/1_synth.log)
	@python3 scripts/vt_share.py $@

# Layout stages
# Each stage reads the database of the one before and writes its own. Its
# stamp covers the stage script, the shared flow settings, the constraints,
# the stage check and the previous database.
define layout_stage
$(STAMPS)/$(1): $(3) FORCE | $(STAMPS)
	@scripts/stamp.sh $$@ $(2) $(FLOW_SHARED) $(SDC_FILES) $(PNR_INPUTS) $(3) -- $(PNR) $(4)

$(BUILD)/$(1).odb $(5) &: $(STAMPS)/$(1) | $(LOGS) $(REPORTS)
	@scripts/run_step.sh $(1) $(LOGS)/$(1).log $(PNR) $(2)
	@scripts/run_step.sh $(1)-check $(LOGS)/$(1).check.log $(call stage_check,$(BUILD)/$(1).odb,$(4))
endef

$(eval $(call layout_stage,2_floorplan,$(FLOW_DIR)/2_floorplan.tcl,$(BUILD)/1_synth.v,sdc endpoints macros))
$(eval $(call layout_stage,3_scan_swap,$(FLOW_DIR)/3_scan_swap.tcl,$(BUILD)/2_floorplan.odb,sdc endpoints macros))
$(eval $(call layout_stage,4_pdn,$(FLOW_DIR)/4_pdn.tcl,$(BUILD)/3_scan_swap.odb,sdc endpoints macros supply grid))
$(eval $(call layout_stage,5_place_global,$(FLOW_DIR)/5_place_global.tcl,$(BUILD)/4_pdn.odb,sdc endpoints macros supply))
$(eval $(call layout_stage,6_scan_stitch,$(FLOW_DIR)/6_scan_stitch.tcl,$(BUILD)/5_place_global.odb,sdc endpoints macros supply))
$(eval $(call layout_stage,7_place,$(FLOW_DIR)/7_place_detail.tcl,$(BUILD)/6_scan_stitch.odb,sdc endpoints macros supply grid,$(BUILD)/7_place.def $(BUILD)/7_place.v))
$(eval $(call layout_stage,8_cts,$(FLOW_DIR)/8_cts.tcl,$(BUILD)/7_place.odb,sdc endpoints macros supply grid))

# Equivalence of the placed netlist with the RTL
$(STAMPS)/equivalence: $(BUILD)/7_place.v $(BUILD)/1_synth.v FORCE | $(STAMPS)
	@scripts/stamp.sh $@ $(EQUIV_INPUTS) $(RTL_FILES) $(BUILD)/7_place.v $(BUILD)/1_synth.v -- $(EQUIV)

$(BUILD)/equivalence.pass: $(STAMPS)/equivalence | $(LOGS)
	@$(call equivalence_check,$(BUILD)/7_place.v,$(LOGS)/equivalence.log)
	@touch $@

equivalence: $(BUILD)/equivalence.pass

# Threshold voltage mix of the placed netlist
check-vt: $(BUILD)/7_place.v
	python3 scripts/vt_share.py $<

# Slack of the pixel pipeline by stage, after synthesis and after placement
pipeline-slack: $(BUILD)/1_synth.v $(BUILD)/7_place.odb | $(REPORTS)
	$(call pipeline_slack,$(BUILD)/1_synth.v) > $(REPORTS)/1_synth.pipeline.rpt 2> $(LOGS)/1_synth.pipeline.log
	$(call pipeline_slack,$(BUILD)/7_place.odb) > $(REPORTS)/7_place.pipeline.rpt 2> $(LOGS)/7_place.pipeline.log
	@sed -n '/^Pixel pipeline/,/^$$/p' $(REPORTS)/1_synth.pipeline.rpt $(REPORTS)/7_place.pipeline.rpt

# Picture of the placed design
$(BUILD)/7_place.png: $(BUILD)/7_place.def scripts/picture.tcl
	@scripts/run_step.sh picture $(LOGS)/picture.log $(call picture,$<,$@)

picture: $(BUILD)/7_place.png

# Floorplan and scan targets
check-floorplan: $(BUILD)/7_place.def
	python3 $(CHECK_FLOORPLAN)

# Model, testbench and sign-off
cases:
	python3 model/gen_cases.py --out tests/cases

test:
	python3 -m pytest -q model
	scripts/run_bench.sh

sim:
	scripts/run_bench.sh

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/bench

early: $(BUILD)/7_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $<

signoff: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS)

# Everything that CI runs, without its installs
ci:
	CI_SKIP_INSTALL=1 bash .ci/run

clean:
	rm -rf $(BUILD)

FORCE:
