# Concarneau-LTM build

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := ltm

# Blocks
# All blocks are the same design. ltm_compact is a derivative of ltm in a
# smaller outline; ltm_wide keeps ltm's outline and holds the block means and
# variances in one 256x256 SRAM, which its design description selects. Each
# derivative is laid out with the settings file that BLOCK_SETTINGS names on
# top of the flow's own and closed at the 1.125 GHz clock.
BLOCKS := ltm ltm_compact ltm_wide
BLOCK ?= ltm
BLOCK_SETTINGS_ltm :=
BLOCK_SETTINGS_ltm_compact := flow/blocks/ltm_compact.tcl
BLOCK_SETTINGS_ltm_wide := flow/blocks/ltm_wide.tcl
BLOCK_SETTINGS := $(BLOCK_SETTINGS_$(BLOCK))
export BLOCK_SETTINGS
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS))
endif
BUILD ?= build/$(BLOCK)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

NUM_THREADS ?= 4
PLACE_THREADS ?= $(NUM_THREADS)
ROUTE_THREADS ?= 8

# Sources and settings
# The design description lists the RTL in rtl/, its defines and the macros.
DESIGN_JSON_ltm := design.json
DESIGN_JSON_ltm_compact := design.json
DESIGN_JSON_ltm_wide := design_wide.json
# Set from BLOCK alone, so that the copy exported to a block's sub-make by
# make signoff does not carry another block's description
DESIGN_JSON := $(DESIGN_JSON_$(BLOCK))
export DESIGN_JSON
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
DESIGN_RTL := $(call design_key,files)
RTL_FILES ?= $(DESIGN_RTL)
RTL_DEFINES ?= $(call design_key,defines)
DESIGN_MACROS ?= $(call design_key,macros)
FUNC_SDC ?= constraints/func.sdc
FUNC_1250_SDC ?= constraints/func_1250.sdc
SHIFT_SDC ?= constraints/shift.sdc

# Speed grades
# One layout serves both grades. The flow closes it at the clock of
# FLOW_GRADE, and sign-off judges it under the limits of every grade.
GRADE_SDC_1125 := $(FUNC_SDC)
GRADE_SDC_1250 := $(FUNC_1250_SDC)
GRADE_CONFIG_1125 := signoff/$(BLOCK).toml
GRADE_CONFIG_1250 := signoff/$(BLOCK)_1250.toml
FLOW_GRADE_ltm := 1250
FLOW_GRADE_ltm_compact := 1125
FLOW_GRADE_ltm_wide := 1125
FLOW_GRADE ?= $(FLOW_GRADE_$(BLOCK))
FLOW_SDC ?= $(GRADE_SDC_$(FLOW_GRADE))
JUDGED_GRADES_1125 := 1125
JUDGED_GRADES_1250 := 1125 1250
JUDGED_GRADES ?= $(JUDGED_GRADES_$(FLOW_GRADE))
SDC_FILES := $(FLOW_SDC) $(SHIFT_SDC)
FLOW_DIR ?= flow
FLOW_STAGES := $(wildcard $(FLOW_DIR)/[0-9]_*.tcl $(FLOW_DIR)/[0-9][0-9]_*.tcl)
FLOW_SHARED := $(filter-out $(FLOW_STAGES),$(wildcard $(FLOW_DIR)/*.tcl))
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
CHECK_FLOORPLAN ?= scripts/check_floorplan.py

# Layout
# build/BLOCK holds the whole flow's layout of a block, which sign-off judges
# and the analysis targets read.
MAIN_BUILD := build/$(BLOCK)

include tools/tools.mk

# Goals that only read finished layouts
# When every goal is one of these, the layout stages have no rules, so an
# analysis run with other settings (a thread count, say) never remakes a
# stage that another run is reading. A missing database is then an error.
ANALYSIS_GOALS := equivalence early check-floorplan check-floorplan-final check-vt check-vt-final stage-slack-early \
	picture stage-slack hold-buffers power scan-shift reset-x netlist-latency own-checks clock-latency handoff
ANALYSIS_ONLY := $(if $(MAKECMDGOALS),$(if $(filter-out $(ANALYSIS_GOALS),$(MAKECMDGOALS)),,yes))

.PHONY: all synth floorplan place cts route gds cases test sim gate-checks freeze-mutants reset-race bench early \
	equivalence \
	check-floorplan check-floorplan-final check-vt stage-slack-early picture readme-picture ci signoff signoff-block clean FORCE

all: place equivalence early check-floorplan check-vt picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/7_place.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_route_detail.odb
gds: $(BUILD)/12_gds.odb

$(BUILD) $(LOGS) $(REPORTS) $(STAMPS):
	mkdir -p $@

ifeq ($(ANALYSIS_ONLY),)

# Synthesis
# Every line of a stamp's recipe runs under make -n as well, so that a dry
# run shows the stages whose own inputs changed. A later stage follows in a
# real run when the earlier one writes a database of other content.
$(STAMPS)/1_synth: FORCE | $(STAMPS)
	+@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL"; exit 1; }
	+@test -n "$(DESIGN_MACROS)" || { echo "synth: $(DESIGN_JSON) lists no macros"; exit 1; }
	+@scripts/stamp.sh $@ $(SYNTH_INPUTS) $(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) -- $(SYNTH)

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
	+@scripts/stamp.sh $$@ $(2) $(FLOW_SHARED) $(BLOCK_SETTINGS) $(SDC_FILES) $(PNR_INPUTS) $(3) -- $$(PNR) $(4)

$(BUILD)/$(1).odb $(5) &: $(STAMPS)/$(1) | $(LOGS) $(REPORTS)
	@scripts/run_step.sh $(1) $(LOGS)/$(1).log $$(PNR) $(2)
	@scripts/run_step.sh $(1)-check $(LOGS)/$(1).check.log $(call stage_check,$(BUILD)/$(1).odb,$(4))
endef

ROUTED := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_physical.v
GDS_INPUTS := scripts/gds_merge.py scripts/picture.tcl

$(eval $(call layout_stage,2_floorplan,$(FLOW_DIR)/2_floorplan.tcl,$(BUILD)/1_synth.v,sdc endpoints macros))
$(eval $(call layout_stage,3_scan_swap,$(FLOW_DIR)/3_scan_swap.tcl,$(BUILD)/2_floorplan.odb,sdc endpoints macros))
$(eval $(call layout_stage,4_pdn,$(FLOW_DIR)/4_pdn.tcl,$(BUILD)/3_scan_swap.odb,sdc endpoints macros supply grid))
$(eval $(call layout_stage,5_place_global,$(FLOW_DIR)/5_place_global.tcl,$(BUILD)/4_pdn.odb,sdc endpoints macros supply))
$(eval $(call layout_stage,6_scan_stitch,$(FLOW_DIR)/6_scan_stitch.tcl,$(BUILD)/5_place_global.odb,sdc endpoints macros supply))
$(eval $(call layout_stage,7_place,$(FLOW_DIR)/7_place_detail.tcl,$(BUILD)/6_scan_stitch.odb,sdc endpoints macros supply grid,$(BUILD)/7_place.def $(BUILD)/7_place.v))
$(eval $(call layout_stage,8_cts,$(FLOW_DIR)/8_cts.tcl,$(BUILD)/7_place.odb,sdc endpoints macros supply grid))
$(eval $(call layout_stage,9_route_global,$(FLOW_DIR)/9_route_global.tcl,$(BUILD)/8_cts.odb,sdc endpoints macros supply grid))
$(eval $(call layout_stage,10_route_detail,$(FLOW_DIR)/10_route_detail.tcl,$(BUILD)/9_route_global.odb,sdc endpoints macros supply grid))
$(eval $(call layout_stage,11_eco,$(FLOW_DIR)/11_eco.tcl,$(BUILD)/10_route_detail.odb,sdc endpoints macros supply grid,$(ROUTED)))
$(eval $(call layout_stage,12_gds,$(FLOW_DIR)/12_gds.tcl,$(BUILD)/11_eco.odb $(GDS_INPUTS),macros,$(BUILD)/final.gds $(BUILD)/final.png))

# Detailed routing and the ECO run on more threads than the other stages
$(STAMPS)/10_route_detail $(BUILD)/10_route_detail.odb $(STAMPS)/11_eco $(BUILD)/11_eco.odb $(ROUTED): \
	private PLACE_THREADS = $(ROUTE_THREADS)

endif

# Equivalence of the placed netlist with the RTL
$(STAMPS)/equivalence: $(BUILD)/7_place.v $(BUILD)/1_synth.v FORCE | $(STAMPS)
	+@scripts/stamp.sh $@ $(EQUIV_INPUTS) $(RTL_FILES) $(BUILD)/7_place.v $(BUILD)/1_synth.v -- $(EQUIV)

$(BUILD)/equivalence.pass: $(STAMPS)/equivalence | $(LOGS)
	@$(call equivalence_check,$(BUILD)/7_place.v,$(LOGS)/equivalence.log)
	@touch $@

equivalence: $(BUILD)/equivalence.pass

# Threshold voltage mix of the placed netlist
check-vt: $(BUILD)/7_place.v
	python3 scripts/vt_share.py $<

# Slack of every stage after synthesis and after placement, for information
stage-slack-early: $(BUILD)/1_synth.v $(BUILD)/7_place.odb | $(REPORTS)
	$(call stage_table,$(BUILD)/1_synth.v,$(FLOW_SDC)) > $(REPORTS)/1_synth.stages.rpt 2> $(LOGS)/1_synth.stages.log
	$(call stage_table,$(BUILD)/7_place.odb,$(FLOW_SDC)) > $(REPORTS)/7_place.stages.rpt 2> $(LOGS)/7_place.stages.log
	@sed -n '/^stage  *kind/,/^$$/p' $(REPORTS)/1_synth.stages.rpt $(REPORTS)/7_place.stages.rpt

# Picture of the placed design
$(BUILD)/7_place.png: $(BUILD)/7_place.def scripts/picture.tcl
	@scripts/run_step.sh picture $(LOGS)/picture.log $(call picture,$<,$@)

picture: $(BUILD)/7_place.png

# Small picture of the routed layout for the README
readme-picture: runs/layout.png scripts/small_picture.sh
	scripts/small_picture.sh $< runs/layout_small.png

# Floorplan and scan targets
check-floorplan: $(BUILD)/7_place.def
	python3 $(CHECK_FLOORPLAN) --def $< --floorplan $(BUILD)/2_floorplan.def

# Model, testbench and sign-off
cases:
	python3 model/gen_cases.py --out tests/cases

# The clock gate checks watch the gates and memories inside the design, which
# the sign-off bench may not do, so the project adds them to its own runs.
GATE_CHECKS := tb/ltm_gate_checks.sv

# The sign-off bench replays these cases only inside merged runs, so the
# project's own replay also runs each alone. One run per word.
PROJECT_RUNS := +case=variance +case=overshoot +case=freeze +case=freeze_update +case=freeze_resets

# Simulation folders
# Each derivative replays its design description into folders of its own,
# so that runs of two blocks never mix; ltm keeps the plain names.
SIM_SUFFIX := $(if $(filter ltm,$(BLOCK)),,_$(BLOCK))
BENCH_OUT ?= build/bench$(SIM_SUFFIX)
GATE_CHECKS_WORK ?= build/gate_checks$(SIM_SUFFIX)
FREEZE_MUTANTS_WORK ?= build/freeze_mutants$(SIM_SUFFIX)
CHECKS_WORK ?= build/checks$(SIM_SUFFIX)

test:
	python3 -m pytest -q model
	BENCH_OUT=$(BENCH_OUT) BENCH_EXTRA=$(GATE_CHECKS) BENCH_MORE_RUNS="$$(printf '%s\n' $(PROJECT_RUNS))" scripts/run_bench.sh

sim:
	BENCH_OUT=$(BENCH_OUT) BENCH_EXTRA=$(GATE_CHECKS) BENCH_MORE_RUNS="$$(printf '%s\n' $(PROJECT_RUNS))" scripts/run_bench.sh

# The clock gate checks, each seen to fail on a broken gate
gate-checks:
	WORK=$(GATE_CHECKS_WORK) tests/gate_checks_mutants.sh

# Changes of the FREEZE logic, each of which the freeze run must catch
freeze-mutants:
	WORK=$(FREEZE_MUTANTS_WORK) tests/freeze_mutants.sh

# Resets that fall just before a clock edge, on netlists with gate delays of
# the configuration domain and crossing, with and without the registered
# reset copies
RESET_RACE_WORK ?= build/reset_race

reset-race:
	@RESET_RACE_SYNTH="$(RESET_RACE_SYNTH)" $(CHECK_TOOLS) python3 scripts/reset_race.py --work $(RESET_RACE_WORK)

SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench$(SIM_SUFFIX)

# Each grade's configuration judges the one layout
SIGNOFF_CONFIGS ?= $(foreach grade,$(JUDGED_GRADES),$(GRADE_CONFIG_$(grade)))

early: $(BUILD)/7_place.def
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run $$config -j $(NUM_THREADS) --early $< || status=1; \
	done; \
	exit $$status

# Every block in turn
signoff:
	@status=0; \
	for block in $(BLOCKS); do \
		$(MAKE) --no-print-directory BLOCK=$$block signoff-block || status=1; \
	done; \
	exit $$status

# One block: the sign-off command for every grade that it serves, then the
# project's own checks; all always run
signoff-block: gds
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: check-floorplan-final check-vt-final scan-shift reset-x netlist-latency stage-slack hold-buffers clock-latency

# Finished layout for the analysis targets
# The whole flow's layout by default; RELEASE names another build folder.
RELEASE ?= $(MAIN_BUILD)
RLOGS := $(RELEASE)/logs
RREPORTS := $(RELEASE)/reports
RELEASE_FLOORPLAN ?= $(RELEASE)/2_floorplan.def
STITCH_REPORT ?= $(RELEASE)/logs/6_scan_stitch.log

ifneq ($(RELEASE),$(BUILD))
$(RLOGS) $(RREPORTS):
	mkdir -p $@
endif

check-floorplan-final: $(RELEASE)/final.def
	python3 $(CHECK_FLOORPLAN) --def $< --floorplan $(RELEASE_FLOORPLAN)

check-vt-final: $(RELEASE)/final.v
	python3 scripts/vt_share.py $<

# Everything that CI runs, without its installs
ci:
	CI_SKIP_INSTALL=1 bash .ci/run

clean:
	rm -rf $(BUILD)

FORCE:

# Stage table of each grade
stage_report = $(RREPORTS)/stage_slack$(if $(filter 1125,$(1)),,_$(1)).rpt
STAGE_REPORTS := $(foreach grade,$(JUDGED_GRADES),$(call stage_report,$(grade)))

# Hand-off views
# Every view is written from the signed-off database, then read back and
# compared with the others. Each corner's timing view must give the same
# figures at the ports as the database, within this tolerance in ps.
HANDOFF := $(RELEASE)/handoff
HANDOFF_WORK := $(RELEASE)/handoff_work
HANDOFF_DB := $(RELEASE)/final.odb
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOLERANCE_PS := 2

# View names
# Each block's views carry the block's name, so that two blocks can share a
# chip's libraries and GDS. The signed-off databases all keep the RTL's top
# name, so a derivative's views are written under it into a scratch folder
# and renamed from there.
HANDOFF_NAME := $(BLOCK)
ifeq ($(HANDOFF_NAME),$(DESIGN))
HANDOFF_SIGNED := $(HANDOFF)
else
HANDOFF_SIGNED := $(HANDOFF_WORK)/signed
endif
HANDOFF_GRADES := $(filter-out 1125,$(JUDGED_GRADES))
HANDOFF_SUFFIXES := .lef .v _physical.v _func.sdc _shift.sdc $(foreach grade,$(HANDOFF_GRADES),_func_$(grade).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_SIGNED)/$(DESIGN),.lef .v _physical.v _func.sdc _shift.sdc)
HANDOFF_SIGNED_FILES := $(addprefix $(HANDOFF_SIGNED)/$(DESIGN),$(HANDOFF_SUFFIXES))
HANDOFF_STAGES := $(foreach grade,$(JUDGED_GRADES),$(HANDOFF)/$(notdir $(subst stage_slack,$(HANDOFF_NAME)_stage_slack,$(call stage_report,$(grade)))))
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(HANDOFF_NAME),$(HANDOFF_SUFFIXES) .gds) $(HANDOFF_STAGES)
HANDOFF_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(DESIGN)_$(corner).ports)
HANDOFF_CHECKS := scripts/handoff_check.tcl scripts/handoff_model.tcl scripts/handoff_gds.py scripts/handoff_ports.py \
	scripts/handoff_lef.py scripts/handoff_renamed.py scripts/gds_cells.py
HANDOFF_KIT_GDS := $(wildcard $(PLATFORM_DIR)/gds/*.gds)
HANDOFF_KIT_LEF := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(DESIGN_MACROS)))

$(HANDOFF_VIEWS) &: $(HANDOFF_DB) $(SDC_FILES) $(FLOW_SHARED) scripts/handoff.tcl | $(RLOGS)
	@scripts/run_step.sh handoff $(RLOGS)/handoff.log $(call handoff_views,$<,$(HANDOFF_SIGNED),$(HANDOFF_WORK))

# Each faster grade's functional constraints, read on the routed layout
$(HANDOFF_SIGNED)/$(DESIGN)_func_%.sdc: $(HANDOFF_DB) $(FUNC_1250_SDC) $(FLOW_SHARED) scripts/handoff.tcl | $(RLOGS)
	@scripts/run_step.sh handoff-sdc-$* $(RLOGS)/handoff_sdc_$*.log \
		$(call handoff_grade,$<,$(HANDOFF_SIGNED),$(HANDOFF_WORK),$*,$(GRADE_SDC_$*))

# Each corner's view is written in a session of its own
$(HANDOFF_SIGNED)/$(DESIGN)_%.lib $(HANDOFF_SIGNED)/$(DESIGN)_%.spef $(HANDOFF_WORK)/$(DESIGN)_%.ports: $(HANDOFF_DB) \
		$(FUNC_SDC) $(FLOW_SHARED) scripts/handoff_timing.tcl | $(RLOGS)
	@scripts/run_step.sh handoff-$* $(RLOGS)/handoff_$*.log $(call handoff_timing,$<,$(HANDOFF_SIGNED),$(HANDOFF_WORK),$*)

ifeq ($(HANDOFF_NAME),$(DESIGN))
$(HANDOFF)/$(DESIGN).gds: $(RELEASE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
else
# Rename each view of a derivative
# The GDS keeps the kit's cells and the empty memory cells under the kit's
# names, which the chip's own copies share, and prefixes every other cell
# with the block's name, the vias included.
HANDOFF_RENAME = python3 scripts/handoff_rename.py --from $(DESIGN) --to $(HANDOFF_NAME)

$(addprefix $(HANDOFF)/$(HANDOFF_NAME),$(HANDOFF_SUFFIXES)): $(HANDOFF)/$(HANDOFF_NAME)%: $(HANDOFF_SIGNED)/$(DESIGN)% \
		scripts/handoff_rename.py
	@$(HANDOFF_RENAME) --out $@ $<

$(HANDOFF)/$(HANDOFF_NAME).gds: $(RELEASE)/final.gds scripts/handoff_rename.py
	@$(HANDOFF_RENAME) $(addprefix --kit-gds ,$(HANDOFF_KIT_GDS)) $(addprefix --kit-lef ,$(HANDOFF_KIT_LEF)) --out $@ $<
endif

$(HANDOFF_STAGES) &: stage-slack
	@mkdir -p $(HANDOFF)
	$(foreach report,$(STAGE_REPORTS),cp $(report) $(HANDOFF)/$(subst stage_slack,$(HANDOFF_NAME)_stage_slack,$(notdir $(report)));)

# Views of a derivative under the RTL's top name, from before the renaming
HANDOFF_STALE := $(strip $(if $(filter-out $(DESIGN),$(HANDOFF_NAME)),\
	$(wildcard $(patsubst $(HANDOFF)/$(HANDOFF_NAME)%,$(HANDOFF)/$(DESIGN)%,$(HANDOFF_FILES)))))

# Hand-off check: log, command
# The check's own lines are shown, and the end of the log if it fails.
define handoff_step
code=0; $(2) > $(1) 2>&1 || code=$$?; \
grep -h '^handoff check' $(1) || true; \
if (( code != 0 )); then status=1; tail -n 5 $(1); echo "handoff check: $(1) ended with exit code $$code"; fi
endef

handoff: $(HANDOFF_FILES) $(HANDOFF_SIGNED_FILES) $(HANDOFF_FIGURES) $(HANDOFF_CHECKS)
	@grep -h '^handoff ..: worst' $(addprefix $(RLOGS)/handoff_,$(addsuffix .log,$(HANDOFF_CORNERS)))
	@status=0; \
	$(if $(HANDOFF_STALE),rm -f $(HANDOFF_STALE); \
		echo "handoff: removed $(notdir $(HANDOFF_STALE)) from $(HANDOFF)";) \
	$(if $(filter-out $(DESIGN),$(HANDOFF_NAME)),python3 scripts/handoff_renamed.py --from $(DESIGN) --to $(HANDOFF_NAME) \
		--signed $(HANDOFF_SIGNED) --views $(HANDOFF) $(addprefix --suffix ,$(HANDOFF_SUFFIXES)) \
		--signed-gds $(RELEASE)/final.gds $(addprefix --kit-gds ,$(HANDOFF_KIT_GDS)) \
		$(addprefix --kit-lef ,$(HANDOFF_KIT_LEF)) --threads $(NUM_THREADS) || status=1;) \
	python3 scripts/handoff_gds.py --gds $(HANDOFF)/$(HANDOFF_NAME).gds --lef $(HANDOFF)/$(HANDOFF_NAME).lef \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(HANDOFF_NAME) || status=1; \
	python3 scripts/handoff_ports.py --top $(HANDOFF_NAME) --lef $(HANDOFF)/$(HANDOFF_NAME).lef \
		--netlist $(HANDOFF)/$(HANDOFF_NAME).v --physical $(HANDOFF)/$(HANDOFF_NAME)_physical.v \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF)/$(HANDOFF_NAME)_$(corner).lib) || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_step,$(RLOGS)/handoff_model_$$corner.log,$(call handoff_model,$(HANDOFF),$(HANDOFF_WORK),$$corner,$(HANDOFF_TOLERANCE_PS),$(HANDOFF_NAME))); \
	done; \
	for netlist in $(HANDOFF_NAME).v $(HANDOFF_NAME)_physical.v; do \
		$(call handoff_step,$(RLOGS)/handoff_check_$$netlist.log,$(call handoff_check,$(HANDOFF),$$netlist,$(HANDOFF_NAME))); \
	done; \
	if (( status != 0 )); then echo "handoff: FAILED, the views in $(HANDOFF) are not fit to hand over"; exit 1; fi; \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), every check passed"

# GDS merge of every block
# The blocks' hand-off GDS must merge into one layout in which no cell name
# is defined twice with different content. Hand off every block first.
HANDOFF_MERGE_GDS ?= $(foreach block,$(BLOCKS),build/$(block)/handoff/$(block).gds)

handoff-merge:
	python3 scripts/handoff_merge.py $(HANDOFF_MERGE_GDS)

.PHONY: handoff-merge

# Clock insertion delay at each corner
$(RREPORTS)/clock_latency.rpt: $(HANDOFF_DB) $(FUNC_SDC) $(FLOW_SHARED) scripts/clock_latency.tcl | $(RREPORTS) $(RLOGS)
	@rm -f $@.part
	@for corner in $(HANDOFF_CORNERS); do \
		scripts/run_step.sh clock-latency-$$corner $(RLOGS)/clock_latency_$$corner.log \
			$(call clock_latency,$<,$$corner,$@.part,$(HANDOFF_WORK)); \
	done
	@mv $@.part $@

# Release 1.2.1's spread of clk's registers at the slow corner, in ps, which
# no later release of either block may exceed. The report is remade only when
# its inputs change, so the spread is judged on it at every run.
CLOCK_SPREAD_LIMIT_PS ?= 60.9

clock-latency: $(RREPORTS)/clock_latency.rpt
	@cat $<
	@awk -v limit=$(CLOCK_SPREAD_LIMIT_PS) ' \
		$$1 == "ss" && $$2 == "clk" && $$3 == "registers" && $$8 ~ /^[0-9.]+$$/ { spread = $$8; found = 1 } \
		END { \
			if (!found) { print "clock-latency: FAIL: no spread of clk registers at ss in $<"; exit 1 } \
			if (limit !~ /^[0-9.]+$$/) { print "clock-latency: FAIL: spread limit \"" limit "\" is not a figure in ps"; exit 1 } \
			print "clock-latency: clk register spread at ss " spread " ps, budget " limit " ps"; \
			if (spread + 0 > limit + 0) { print "clock-latency: FAIL: spread " spread " ps, over the budget of " limit " ps"; exit 1 } \
		}' $<

.PHONY: clock-latency

# Slack of every stage on the routed database
# The specification holds the worst setup slack of every arithmetic stage
# within a quarter of the period at the slow corner, in ps. The layout is
# judged at the clock of each grade that it serves.
STAGE_SLACK_WINDOW_1125 := 0 222
STAGE_SLACK_WINDOW_1250 := 0 200

# Release 1.2.1 balanced the clocks of the ten worst endpoints, and since then
# none of them may have more than this skew against it at any grade, in ps.
WORST_SKEW_PATHS ?= 10
WORST_SKEW_AGAINST_LIMIT_PS ?= 6

# The stage tables also list the register pairs of the route stage's clock
# moves, each with its launch and capture clocks.
STAGE_PATHS ?= runs/balance_paths.txt
stage-slack: export STAGE_PATHS := $(STAGE_PATHS)
stage-slack: $(RELEASE)/final.odb | $(RREPORTS) $(RLOGS)
	@status=0; \
	$(foreach grade,$(JUDGED_GRADES),$(call stage_slack_grade,$<,$(grade),$(call stage_report,$(grade)))) \
	exit $$status

# Stage table of one grade: database, grade, report
define stage_slack_grade
echo "stage-slack: timing $(1) at the slow corner with $(GRADE_SDC_$(2)), log in $(RLOGS)/$(notdir $(3:.rpt=.log))"; \
rm -f $(3); \
code=0; \
SKEW_LIMIT=$(WORST_SKEW_AGAINST_LIMIT_PS) SKEW_PATHS=$(WORST_SKEW_PATHS) \
	$(call stage_slack,$(1),$(3),$(STAGE_SLACK_WINDOW_$(2)),$(GRADE_SDC_$(2))) > $(RLOGS)/$(notdir $(3:.rpt=.log)) 2>&1 || code=$$?; \
if [[ ! -s $(3) ]]; then \
	tail -n 20 $(RLOGS)/$(notdir $(3:.rpt=.log)); \
	echo "stage-slack: no report, exit code $$code"; \
	status=1; \
else \
	sed -n '/^stage  *kind/,/^$$/p' $(3); \
	grep -E '^(Skew of|FAIL|stages:)' $(3); \
	echo "stage-slack: full table in $(3)"; \
	if (( code != 0 )); then status=1; fi; \
fi;
endef

# Hold buffers of the routed database by mode and class, and clock buffers
# Release 1.2.1 had 1,364 hold buffers and 466 clock buffers, and no later
# release of any block may have more.
HOLD_DB ?= $(RELEASE)/final.odb
HOLD_BUFFER_LIMIT ?= 1364
CLOCK_BUFFER_LIMIT ?= 466

hold-buffers: $(HOLD_DB) | $(RREPORTS) $(RLOGS)
	@echo "hold-buffers: counting in $<, log in $(RLOGS)/hold_buffers.log"
	@rm -f $(RREPORTS)/hold_buffers.rpt
	@status=0; \
	HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) CLOCK_BUFFER_LIMIT=$(CLOCK_BUFFER_LIMIT) \
		$(call hold_buffers,$<,$(RREPORTS)/hold_buffers.rpt) > $(RLOGS)/hold_buffers.log 2>&1 || status=$$?; \
	if [[ ! -s $(RREPORTS)/hold_buffers.rpt ]]; then \
		tail -n 20 $(RLOGS)/hold_buffers.log; \
		echo "hold-buffers: no report, exit code $$status"; \
		exit 1; \
	fi; \
	sed -n '/^mode /,/^$$/p;/^Scan pairs/,/^$$/p;/^Clock buffers, /,/^$$/p' $(RREPORTS)/hold_buffers.rpt; \
	grep -E '^(FAIL|hold buffers:)' $(RREPORTS)/hold_buffers.rpt; \
	echo "hold-buffers: full report in $(RREPORTS)/hold_buffers.rpt"; \
	exit $$status

# Power by group from the sign-off power table
# The table and the activity are read from the sign-off output of the same
# database. The limits give the power assumed for each memory.
POWER_DB ?= $(RELEASE)/final.odb
POWER_SIGNOFF ?= build/signoff/$(BLOCK)
POWER_LIMITS ?= signoff/$(BLOCK).limits.toml

power: $(POWER_DB) | $(RREPORTS) $(RLOGS)
	@echo "power: classing the cells of $<, log in $(RLOGS)/power.log"
	@rm -f $(RREPORTS)/power.rpt $(RREPORTS)/power_classes.tsv
	@status=0; \
	$(call power_groups,$<,$(RREPORTS)/power_classes.tsv) > $(RLOGS)/power.log 2>&1 || status=$$?; \
	if (( status == 0 )); then \
		echo "power: summing $(POWER_SIGNOFF)/power/instances.tsv by group"; \
		python3 scripts/power_groups.py --classes $(RREPORTS)/power_classes.tsv --database $< \
			--table $(POWER_SIGNOFF)/power/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
			--summary $(POWER_SIGNOFF)/report.json --limits $(POWER_LIMITS) \
			--report $(RREPORTS)/power.rpt >> $(RLOGS)/power.log 2>&1 || status=$$?; \
	fi; \
	if [[ ! -s $(RREPORTS)/power.rpt ]]; then \
		tail -n 20 $(RLOGS)/power.log; \
		echo "power: no report, exit code $$status"; \
		exit 1; \
	fi; \
	sed -n '/^group /,/^$$/p' $(RREPORTS)/power.rpt; \
	grep -E '^(FAIL|power groups:)' $(RREPORTS)/power.rpt; \
	echo "power: full report in $(RREPORTS)/power.rpt"; \
	exit $$status

# Simulation checks
CHECK_NETLIST ?= $(RELEASE)/final.v
CHECK_TOOLS = CELL_MODELS="$(CELL_MODELS)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)"

scan-shift: $(CHECK_NETLIST)
	$(CHECK_TOOLS) python3 scripts/scan_shift.py --netlist $< --stitch-log $(STITCH_REPORT) --work $(CHECKS_WORK)/scan_shift

reset-x: $(CHECK_NETLIST)
	$(CHECK_TOOLS) python3 scripts/reset_x.py --netlist $< --work $(CHECKS_WORK)/reset_x

netlist-latency: $(CHECK_NETLIST)
	$(CHECK_TOOLS) python3 scripts/netlist_latency.py --netlist $< --bench-extra $(GATE_CHECKS) --work $(CHECKS_WORK)/netlist_latency

.PHONY: handoff stage-slack hold-buffers power scan-shift reset-x netlist-latency own-checks check-vt-final
