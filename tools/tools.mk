# Tool command lines

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_EFFORT ?= medium
EQUIV_WALL_S ?= 1500

empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner libraries, macros last
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,$(sort $(wildcard \
	$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
MACRO_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(DESIGN_MACROS)))

# Synthesis
SYNTH_INPUTS := tools/synth.tcl
SYNTH = env TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" MACRO_LIBS="$(MACRO_LIBS)" SDC_FILE=$(FLOW_SDC) \
	RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_THREADS=$(NUM_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl

# Synthesis summary: log
synth_summary = grep -h -e 'FLOW-040' $(1) | cut -c1-200 || true

# Layout stages
PNR_INPUTS := tools/hooks/stage_check.tcl
PNR = env NETLIST=$(BUILD)/1_synth.v SDC_FILE=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_THREADS=$(PLACE_THREADS) \
	laypnr -no_init -no_splash -threads $(PLACE_THREADS) -exit

# Stage check: database, checks
stage_check = env STAGE_DB=$(1) STAGE_CHECKS="$(2)" SDC_FILE=$(FLOW_SDC) MACRO_LIBS="$(MACRO_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(REPORTS) \
	laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit tools/hooks/stage_check.tcl

# Stage slack table: database or netlist, constraints
stage_table = env DESIGN_FILE=$(1) SDC_FILE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/stage_slack.tcl

# Layout picture: DEF, image
picture = env QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE_FILE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -exit scripts/picture.tcl

# Equivalence
EQUIV_INPUTS := tools/eqcheck.yaml scripts/strip_ports.py
EQUIV = eqcheck --config job.yaml
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out --threads $(NUM_THREADS)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))

# Equivalence check: netlist, log
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
define equivalence_check
dir=$$(realpath -m $(BUILD))/eqcheck; \
rm -rf "$$dir"; mkdir -p "$$dir/in"; \
echo "eqcheck: writing the reference"; \
$(EQUIV_REFERENCE) --findings "$$dir/in/ref.findings" -o "$$dir/in/ref.v" $(RTL_FILES) > $(2) 2>&1 \
	|| { tail -n 20 $(2); exit 1; }; \
python3 scripts/strip_ports.py scan_out < $(1) > "$$dir/in/net.v"; \
cp -r $(BUILD)/1_stages "$$dir/in/stages"; \
sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@LIBS@|$(EQUIV_LIBS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	-e 's|@THREADS@|$(NUM_THREADS)|' tools/eqcheck.yaml > "$$dir/job.yaml"; \
echo "eqcheck: proving $(1) against the RTL, log in $(2)"; \
start=$$(date +%s); \
status=0; \
(cd "$$dir" && $(EQUIV)) >> $(2) 2>&1 || status=$$?; \
echo "eqcheck: exit code $$status after $$(( $$(date +%s) - start )) s"; \
grep -o 'Verdict: .*' $(2) | cut -c1-200 || true; \
test $$status -eq 0
endef

# Simulation checks
# The kit's Verilog covers one threshold voltage only, so the gate-level
# checks take cell models written from the slow Liberty files. The simulator
# command is followed by the top module, then sources and plusargs.
SIM_THREADS ?= 4
CELL_MODELS = gatesyn models $(addprefix --lib ,$(SLOW_LIBS)) -o
FOUR_STATE_SIM = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top

# Reset race check: synthesis of its wrapper, followed by the netlist and the
# sources. The cells barred and the register rules are those of the design's
# own synthesis, so that the logic in front of each flip-flop is built alike.
RESET_RACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R
RESET_RACE_SYNTH = gatesyn --top reset_race_top $(addprefix --lib ,$(SLOW_LIBS)) --threads $(NUM_THREADS) \
	--same-polarity --registers keep $(addprefix --dont-use ,$(RESET_RACE_DONT_USE)) -o

# Hand-off views: database, folder, scratch folder, and the corner of a timing view
handoff_env = env DESIGN_DB=$(1) HANDOFF_DIR=$(2) WORK_DIR=$(3) SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS)
HANDOFF_PNR = laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit
handoff_views = $(call handoff_env,$(1),$(2),$(3)) $(HANDOFF_PNR) scripts/handoff.tcl
# A faster grade's functional constraints: database, folder, scratch folder, grade, constraints
handoff_grade = $(call handoff_env,$(1),$(2),$(3)) GRADE=$(4) SDC_FILE=$(5) $(HANDOFF_PNR) scripts/handoff.tcl
handoff_timing = $(call handoff_env,$(1),$(2),$(3)) CORNER=$(4) $(HANDOFF_PNR) scripts/handoff_timing.tcl
# Read-back check: folder, netlist, view name
handoff_check = env HANDOFF_DIR=$(1) NETLIST=$(2) VIEW_NAME=$(or $(3),$(DESIGN)) MACROS="$(DESIGN_MACROS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/handoff_check.tcl

# Timing view against the database: folder, scratch folder, corner, tolerance in ps, view name
handoff_model = env HANDOFF_DIR=$(1) WORK_DIR=$(2) CORNER=$(3) TOLERANCE_PS=$(4) VIEW_NAME=$(or $(5),$(DESIGN)) DESIGN_TOP=$(DESIGN) \
	sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/handoff_model.tcl

# Clock insertion delay: database, corner, report, scratch folder
clock_latency = env DESIGN_DB=$(1) CORNER=$(2) REPORT_FILE=$(3) WORK_DIR=$(4) SDC_FILE=$(FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/clock_latency.tcl

# Stage slack on the routed database: database, report, window in ps, constraints
stage_slack = env STAGE_REPORT=$(2) SLACK_WINDOW="$(3)" $(call stage_table,$(1),$(4))

# Hold buffers of a routed database: database, report
hold_buffers = env DESIGN_DB=$(1) HOLD_REPORT=$(2) SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/hold_buffers.tcl

# Instance classes for the power groups: database, class file
power_groups = env DESIGN_DB=$(1) CLASS_FILE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	laypnr -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/power_groups.tcl
