# Davangere-MAP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Tool commands and the synthesis target
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
include tools/sim.mk

DESIGN ?= davangere_map
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
NETLIST ?= $(BUILD_DIR)/synth/synth.v
SDC_FILE ?= constraints/func.sdc
THREADS ?= $(or $(TOOL_THREADS),4)
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export DESIGN BUILD_DIR PLATFORM_DIR NETLIST SDC_FILE THREADS

# Hooks that the tool include may name for a step (CTS_OPTIONS_HOOK and the like)
export $(filter %_HOOK,$(.VARIABLES))

# Kit views that the Python scripts read
LEF_FILES = \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
LEF_OPTIONS = $(addprefix --lef ,$(LEF_FILES))

FLOW_COMMON = flow/setup.tcl $(SDC_FILE) $(TOOLS_MK)
B = $(BUILD_DIR)

# Run one layout script, keeping its log beside its results
define run_layout
	@test -n '$(PNR_CMD)' || { echo "$(TOOLS_MK) defines no PNR_CMD"; exit 1; }
	@echo "=== $(1) ($$(date +%H:%M:%S))"
	$(PNR_CMD) flow/$(1).tcl 2>&1 | tee $(B)/$(1)/$(1).log
endef

# Rewrite a stage's input signature only when an input's content changes, so
# that make reruns the stage then and not on a new time stamp alone
define signature
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(@D)"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: layout floorplan scan_swap spares global_place scan_stitch place detail_place cts route eco final
layout: final
floorplan: $(B)/floorplan/floorplan.odb
scan_swap: $(B)/scan_swap/scan_swap.odb
spares: $(B)/spares/spares.odb
global_place: $(B)/global_place/global_place.odb
scan_stitch: $(B)/scan_stitch/scan_stitch.odb
place: scan_stitch
detail_place: $(B)/detail_place/detail_place.odb
cts: $(B)/cts/cts.odb
route: $(B)/route/route.odb
eco: $(B)/eco/eco.odb
final: $(B)/final/final.gds

# Floorplan: outline from the netlist, macros, pins, taps and grid
# The derivative sized its core at 65% utilization with the spare cells
# counted; FLOORPLAN_OUTLINE keeps release 2.0's outline, macros and pins
FLOORPLAN_UTILIZATION ?= 0.65
FLOORPLAN_OUTLINE ?= signoff/release_2_0_outline.def
SPARE_PLAN = flow/spare_plan.txt
export FLOORPLAN_OUTLINE

# Spare cells that metal-only fixes consume, which the own checks judge as
# design cells (specification, section Spare cells)
USED_SPARES ?= flow/used_spares.txt

$(B)/floorplan/inputs.sha: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_size.py $(FLOORPLAN_OUTLINE) \
    $(SPARE_PLAN) flow/lefsize.py flow/bump_map.py FORCE
	$(signature)

$(B)/floorplan/floorplan.odb: $(B)/floorplan/inputs.sha
	$(PYTHON) flow/floorplan_size.py --netlist $(NETLIST) $(LEF_OPTIONS) $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE)) \
	  --utilization $(FLOORPLAN_UTILIZATION) --spares $(SPARE_PLAN) \
	  --json $(@D)/floorplan_size.json --tcl $(@D)/floorplan_size.tcl
	$(call run_layout,floorplan)
	$(PYTHON) flow/bump_map.py --def $(@D)/floorplan.def --floorplan $(@D)/floorplan.json \
	  --out $(@D)/bumps.toml --svg $(@D)/bumps.svg

# Scan swap, right after the floorplan
$(B)/scan_swap/inputs.sha: $(B)/floorplan/floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(signature)

$(B)/scan_swap/scan_swap.odb: $(B)/scan_swap/inputs.sha
	$(call run_layout,scan_swap)

# Spare-cell islands, fixed before global placement
$(B)/spares/inputs.sha: $(B)/scan_swap/scan_swap.odb $(FLOW_COMMON) flow/spares.tcl $(SPARE_PLAN) FORCE
	$(signature)

$(B)/spares/spares.odb: $(B)/spares/inputs.sha
	$(call run_layout,spares)

# Global placement by lane regions, at a target density above the 60% that
# the rows outside the macros hold at 65% utilization
PLACEMENT_DENSITY ?= 0.70
export PLACEMENT_DENSITY
$(B)/global_place/inputs.sha: $(B)/spares/spares.odb $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(signature)

$(B)/global_place/global_place.odb: $(B)/global_place/inputs.sha
	$(call run_layout,global_place)

# Scan stitching by location
$(B)/scan_stitch/inputs.sha: $(B)/global_place/global_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(signature)

$(B)/scan_stitch/scan_stitch.odb: $(B)/scan_stitch/inputs.sha
	$(call run_layout,scan_stitch)

# Legalization, repair and detailed placement
$(B)/detail_place/inputs.sha: $(B)/scan_stitch/scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl \
    flow/layout_picture.py FORCE
	$(signature)

$(B)/detail_place/detail_place.odb: $(B)/detail_place/inputs.sha
	$(call run_layout,detail_place)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/layout_picture.py $(LEF_OPTIONS) \
	  --def $(@D)/detail_place.def --png $(@D)/detail_place.png

# Trial global route of the placed design before the clock tree, with overflow
# by layer, density by region and setup at SS (run record *Derivative outline
# trial*)
.PHONY: trial-route
trial-route: $(B)/detail_place/detail_place.odb flow/trial_route.tcl
	@mkdir -p $(B)/trial_route
	$(call run_layout,trial_route)

# Clock trees, only once placement meets its bound
$(B)/cts/inputs.sha: $(B)/detail_place/detail_place.odb $(FLOW_COMMON) flow/cts.tcl FORCE
	$(signature)

$(B)/cts/cts.odb: $(B)/cts/inputs.sha
	@grep -q '^met' $(B)/detail_place/placement_bound.txt || \
	  { cat $(B)/detail_place/placement_bound.txt; echo "placement misses its bound: no clock tree"; exit 1; }
	$(call run_layout,cts)

# Routing, fill and the final views
$(B)/route/inputs.sha: $(B)/cts/cts.odb $(FLOW_COMMON) flow/route.tcl FORCE
	$(signature)

$(B)/route/route.odb: $(B)/route/inputs.sha
	$(call run_layout,route)

# ECO round on the routed block; it writes the final views
$(B)/eco/inputs.sha: $(B)/route/route.odb $(FLOW_COMMON) flow/eco.tcl FORCE
	$(signature)

$(B)/eco/eco.odb: $(B)/eco/inputs.sha
	@mkdir -p $(B)/final
	$(call run_layout,eco)

$(B)/final/final.gds: $(B)/eco/eco.odb flow/merge_gds.py flow/layout_picture.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(B)/final/final.def --top $(DESIGN) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_OPTIONS) \
	  $(addprefix --gds ,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	  --abstract fakeram7_256x34 --out $@
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/layout_picture.py $(LEF_OPTIONS) --wires \
	  --def $(B)/final/final.def --png $(B)/final/final.png

# Placed design against the floorplan and scan targets. The utilization
# target of 65% and the ceiling of 70% are the specification's, kept apart
# from FLOORPLAN_UTILIZATION and PLACEMENT_DENSITY so that an edited setting
# fails the check.
CHECKED_STAGE ?= $(if $(wildcard $(B)/detail_place/detail_place.def),detail_place,scan_stitch)
PLACED_CEILING = 0.70
CHECK_PLACED_INPUTS = $(PYTHON) flow/check_placed.py $(LEF_OPTIONS) \
  --floorplan $(B)/floorplan/floorplan.json --size $(B)/floorplan/floorplan_size.json \
  --chains $(B)/scan_stitch/scan_chains.txt --spares $(SPARE_PLAN) \
  --target $$(awk 'BEGIN { print $(UTILIZATION_TARGET_PCT) / 100 }') --ceiling $(PLACED_CEILING)

.PHONY: check-placed check-faults check-placed-faults
check-placed: $(B)/$(CHECKED_STAGE)/$(CHECKED_STAGE).odb $(USED_SPARES)
	$(CHECK_PLACED_INPUTS) --settings $(B)/$(CHECKED_STAGE)/layout_settings.json \
	  --def $(B)/$(CHECKED_STAGE)/$(CHECKED_STAGE).def --used-spares $(USED_SPARES)

# Each case edits a copy of the placed design or its settings, and the check
# must fail on it for the reason that the case states. A case's "# used:"
# lines, if it has any, are its list of used spares in place of USED_SPARES.
PLACED_CASES = $(wildcard tests/cases/check_placed_*.sed)
CHECKED_DEF = $(B)/$(CHECKED_STAGE)/$(CHECKED_STAGE).def
CHECKED_SETTINGS = $(B)/$(CHECKED_STAGE)/layout_settings.json
CHECKED_SIZE = $(B)/floorplan/floorplan_size.json
check-faults: check-placed-faults
check-placed-faults: $(patsubst tests/cases/%.sed,$(B)/cases/%.log,$(PLACED_CASES))
	@echo "check_placed failed on each of $(words $(PLACED_CASES)) bad designs, as it must"

$(B)/cases/%.log: tests/cases/%.sed $(B)/$(CHECKED_STAGE)/$(CHECKED_STAGE).odb flow/check_placed.py flow/defread.py \
    flow/spare_plan.py $(SPARE_PLAN) $(USED_SPARES)
	@mkdir -p $(@D)
	@echo "=== $*: $$(sed -n '1s/^# //p' $<)"
	@cp $(CHECKED_DEF) $(@D)/$*.def; cp $(CHECKED_SETTINGS) $(@D)/$*.json; cp $(CHECKED_SIZE) $(@D)/$*.size.json
	@case $* in \
	  *settings*) sed -f $< $(CHECKED_SETTINGS) > $(@D)/$*.json ;; \
	  *sizing*) sed -f $< $(CHECKED_SIZE) > $(@D)/$*.size.json ;; \
	  *) sed -f $< $(CHECKED_DEF) > $(@D)/$*.def ;; \
	esac
	@$(call case_used_spares,$<,$(@D)/$*.used)
	@if cmp -s $(CHECKED_DEF) $(@D)/$*.def && cmp -s $(CHECKED_SETTINGS) $(@D)/$*.json \
	  && cmp -s $(CHECKED_SIZE) $(@D)/$*.size.json && cmp -s $(USED_SPARES) $(@D)/$*.used; then \
	  echo "$*: the edit changed nothing"; exit 1; fi
	@if $(CHECK_PLACED_INPUTS) --settings $(@D)/$*.json --def $(@D)/$*.def --size $(@D)/$*.size.json \
	  --used-spares $(@D)/$*.used > $@.out 2>&1; then \
	  cat $@.out; echo "$*: the check passed a bad design"; exit 1; fi
	@grep -E "$$(sed -n 's/^# expect: //p' $<)" $@.out || \
	  { cat $@.out; echo "$*: the check failed, but not for the expected reason"; exit 1; }
	@mv $@.out $@

# A case's list of used spares: its "# used:" lines, or USED_SPARES if it has none
define case_used_spares
if grep -q '^# used: ' $(1); then sed -n 's/^# used: //p' $(1) > $(2); else cp $(USED_SPARES) $(2); fi
endef

# A metal fix that wires a spare NAND to a design net, with a list naming the
# spare, which the check must pass; the same design with USED_SPARES must
# still fail for the reason that the case states
PLACED_USED_CASE = tests/cases/used_spares/check_placed_nand_used.sed
.PHONY: check-placed-used-spare
check-placed-used-spare: $(B)/$(CHECKED_STAGE)/$(CHECKED_STAGE).odb $(USED_SPARES)
	@mkdir -p $(B)/cases
	@echo "=== check-placed-used-spare: $$(sed -n '1s/^# //p' $(PLACED_USED_CASE))"
	@sed -f $(PLACED_USED_CASE) $(CHECKED_DEF) > $(B)/cases/used_spare.def
	@if cmp -s $(CHECKED_DEF) $(B)/cases/used_spare.def; then echo "$(PLACED_USED_CASE): the edit changed nothing"; exit 1; fi
	@$(call case_used_spares,$(PLACED_USED_CASE),$(B)/cases/used_spare.used)
	$(CHECK_PLACED_INPUTS) --settings $(CHECKED_SETTINGS) --def $(B)/cases/used_spare.def \
	  --used-spares $(B)/cases/used_spare.used | tee $(B)/cases/used_spare.log | grep -E 'listed|PASS|FAIL'
	@if $(CHECK_PLACED_INPUTS) --settings $(CHECKED_SETTINGS) --def $(B)/cases/used_spare.def \
	  --used-spares $(USED_SPARES) > $(B)/cases/used_spare_unlisted.log 2>&1; then \
	  echo "check-placed-used-spare: the check passed the used spare without the list"; exit 1; fi
	@grep -E "$$(sed -n 's/^# expect unlisted: //p' $(PLACED_USED_CASE))" $(B)/cases/used_spare_unlisted.log || \
	  { tail -20 $(B)/cases/used_spare_unlisted.log; echo "check-placed-used-spare: without the list the check failed, but not for the expected reason"; exit 1; }
	@echo "check-placed-used-spare: passed with the spare listed, failed without, as it must"

# Reference model self-checks and its committed vector files
.PHONY: model-test
model-test:
	PYTHONPYCACHEPREFIX=$(abspath build)/pycache $(PYTHON) -m unittest discover -s tests/model
	PYTHONPYCACHEPREFIX=$(abspath build)/pycache $(PYTHON) model/gen_vectors.py --check

# Gray FIFO at every allowed depth, and its bad inputs
.PHONY: fifo-test fifo-faults
fifo-test:
	$(PYTHON) tests/fifo/run_fifo.py --out build/fifo
fifo-faults:
	$(PYTHON) tests/fifo/run_fifo.py --out build/fifo-faults --fault
check-faults: fifo-faults

# Project checks: clock trees, hold buffers, threshold voltages, utilization,
# lane latency, scan shift and four-state simulation
CHECK_DIR ?= $(B)/checks
OPENROAD ?= openroad -no_init -no_splash -exit
FINAL_DEF ?= $(B)/final/final.def
FINAL_SPEF ?= $(B)/eco/eco.spef
OFFSETS_FILE ?= $(B)/cts/offsets.tsv
OFFSET_TABLE ?= doc/offset_table.rst
CHECK_STAGES = floorplan global_place scan_stitch detail_place cts route eco final
REPAIR_LOGS = $(addprefix --log ,$(B)/detail_place/detail_place.log $(B)/cts/cts.log $(B)/route/route.log $(B)/eco/eco.log)
CHECK_MODELS = tests/models/fakeram7_256x34.v tests/models/clock_gate_cell.v
CELL_LEFS = --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SIM_CELLS = --kit $(PLATFORM_DIR)/verilog/stdcell $(CELL_LEFS)
SIM_INPUTS = $(SIM_CELLS) $(addprefix --model ,$(CHECK_MODELS))
SCAN_NETLISTS ?= $(B)/scan_stitch/scan_stitch.v $(wildcard $(B)/final/final.v)
STATE_NETLISTS ?= $(NETLIST) $(wildcard $(B)/final/final.v)
WORKLOAD_LOG ?= $(CHECK_DIR)/workload/workload.log
BENCH_TOP_FILE ?= tb/tb_davangere_map.sv
BENCH_INCLUDE ?= tb
UTILIZATION_STAGES ?= $(foreach stage,$(CHECK_STAGES),$(stage)=$(B)/$(stage)/$(stage).def)

# The specification's minimum reset length (section Minimum reset length)
RESET_MIN_NS = 200

.PHONY: checks check-clock-tree check-clock-slew check-hold-buffers check-vt-share check-utilization \
  check-lane-latency check-scan-shift check-four-state
checks: check-clock-tree check-clock-slew check-hold-buffers check-vt-share check-utilization \
  check-lane-latency check-scan-shift check-four-state check-scan-capture check-scan-capture-used-spare check-placed \
  check-placed-used-spare spare-table pin-table

check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF='$(FINAL_SPEF)' CHECK_OFFSETS=$(OFFSETS_FILE) OFFSET_TABLE=$(OFFSET_TABLE) \
	  $(OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock_tree.log | grep '^clock_tree:'

check-clock-slew:
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  log=$(CHECK_DIR)/clock_slew_$${mode}_$$corner.log; \
	  CHECK_MODE=$$mode CHECK_CORNERS=$$corner CHECK_SDC=constraints/$$mode.sdc CHECK_DEF=$(FINAL_DEF) \
	    CHECK_SPEF='$(FINAL_SPEF)' $(OPENROAD) checks/clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep '^clock_slew:' $$log; grep -q '^clock_slew: PASS' $$log || status=1; \
	done; done; exit $$status

check-hold-buffers:
	$(PYTHON) checks/hold_buffers.py --def $(FINAL_DEF) $(LEF_OPTIONS) $(REPAIR_LOGS)

check-vt-share:
	$(PYTHON) checks/vt_share.py --def $(FINAL_DEF) $(LEF_OPTIONS)

# The target is the specification's 65% for release 2.0, kept apart from the
# floorplan's setting so that an edited setting fails the check
UTILIZATION_TARGET_PCT = 65
UTILIZATION = $(PYTHON) checks/utilization.py $(LEF_OPTIONS) --spares $(SPARE_PLAN) \
  --target-pct $(UTILIZATION_TARGET_PCT) --ceiling $(PLACED_CEILING)
check-utilization:
	$(UTILIZATION) $(addprefix --stage ,$(UTILIZATION_STAGES))

check-lane-latency: $(WORKLOAD_LOG)
	$(PYTHON) checks/lane_latency.py --log $(WORKLOAD_LOG)

# Run the testbench's workload on the RTL; the latency check judges its log
$(CHECK_DIR)/workload/workload.log: $(RTL_FILES) $(wildcard $(BENCH_INCLUDE)/*.sv $(BENCH_INCLUDE)/*.svh) $(CHECK_MODELS) checks/cell_models.py tools/sim.mk
	@mkdir -p $(@D)
	$(PYTHON) checks/cell_models.py $(SIM_CELLS) --out $(@D)/cells.v --list $(@D)/cells.f
	{ echo +incdir+$(BENCH_INCLUDE); cat $(@D)/cells.f; printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(BENCH_TOP_FILE); } > $(@D)/files.f
	$(BENCH_SIM_CMD) $(@D)/files.f +test=workload +period_ns=0.916 > $@ 2>&1 || echo "simulator exit $$?" >> $@

# Run one testbench run on the RTL, chosen with TEST=NAME. BENCH_FIFO_ENTRIES
# builds the FIFO with another even depth from 4 to 16, and BENCH_ARGS adds
# plusargs such as +seed=N.
BENCH_RUN_DIR ?= $(CHECK_DIR)/bench_run
BENCH_FIFO_ENTRIES ?=
BENCH_ARGS ?=
BENCH_PACKAGE = $(if $(BENCH_FIFO_ENTRIES),$(BENCH_RUN_DIR)/davangere_pkg.sv,rtl/davangere_pkg.sv)
.PHONY: bench-run
bench-run:
	@test -n "$(TEST)" || { echo "bench-run: give the run as TEST=NAME"; exit 1; }
	@mkdir -p $(BENCH_RUN_DIR)
	$(PYTHON) checks/cell_models.py $(SIM_CELLS) --out $(BENCH_RUN_DIR)/cells.v --list $(BENCH_RUN_DIR)/cells.f
	$(if $(BENCH_FIFO_ENTRIES),sed 's/localparam int FIFO_ENTRIES = [0-9]*;/localparam int FIFO_ENTRIES = $(BENCH_FIFO_ENTRIES);/' \
	  rtl/davangere_pkg.sv > $(BENCH_PACKAGE) && grep -q 'FIFO_ENTRIES = $(BENCH_FIFO_ENTRIES);' $(BENCH_PACKAGE))
	{ echo +incdir+$(BENCH_INCLUDE); cat $(BENCH_RUN_DIR)/cells.f; \
	  printf '%s\n' $(CHECK_MODELS) $(patsubst rtl/davangere_pkg.sv,$(BENCH_PACKAGE),$(RTL_FILES)) $(BENCH_TOP_FILE); } > $(BENCH_RUN_DIR)/files.f
	$(BENCH_SIM_CMD) $(BENCH_RUN_DIR)/files.f +test=$(TEST) +period_ns=0.916 $(BENCH_ARGS) > $(BENCH_RUN_DIR)/$(TEST).log 2>&1 || true
	@grep -E '^(ERROR|BENCH)' $(BENCH_RUN_DIR)/$(TEST).log | head -n 20
	@test "$$(grep -E '^BENCH' $(BENCH_RUN_DIR)/$(TEST).log | tail -n 1)" = "BENCH PASS"

# The simulator reads no path through a symbolic link, and build/ may be one
check-scan-shift:
	@mkdir -p $(CHECK_DIR)
	for netlist in $(SCAN_NETLISTS); do \
	  $(PYTHON) checks/scan_shift.py --netlist $$netlist --chains $(B)/scan_stitch/scan_chains.txt $(SIM_INPUTS) \
	    --work $$(readlink -f $(CHECK_DIR))/scan_shift/$$(basename $$netlist .v) --sim '$(GATE_SIM_CMD)' || exit 1; \
	done

# Scan capture through the clock gates on the final netlist (design review R4):
# every gated flip-flop captures as its gate's enable says, and an enable
# forced low changes captured bits behind every gate on scan_en
SCAN_CAPTURE_PATTERNS ?= 8
SCAN_CAPTURE_NETLIST ?= $(B)/final/final.v
TEST_MODE_GATES = '\.u_fifo\.gen_entry\['
SCAN_CAPTURE = $(PYTHON) checks/scan_capture.py --chains $(B)/scan_stitch/scan_chains.txt $(SIM_INPUTS) \
  --patterns $(SCAN_CAPTURE_PATTERNS) --test-mode-gates $(TEST_MODE_GATES) --spares $(SPARE_PLAN) --sim '$(GATE_SIM_CMD)'
.PHONY: check-scan-capture fault-scan-capture check-scan-capture-used-spare
check-scan-capture:
	@mkdir -p $(CHECK_DIR)
	$(SCAN_CAPTURE) --netlist $(SCAN_CAPTURE_NETLIST) --used-spares $(USED_SPARES) --work $$(readlink -f $(CHECK_DIR))/scan_capture

# A metal fix that clocks two flip-flops through a spare clock gate, with a
# list naming the spares it uses, which the check must pass with its
# simulation; the same netlist with USED_SPARES must still fail
SCAN_CAPTURE_USED_CASE = tests/cases/used_spares/scan_capture_gate_used.sed
SCAN_CAPTURE_USED_DIR = $(CHECK_DIR)/scan_capture_used_spare
check-scan-capture-used-spare:
	@mkdir -p $(SCAN_CAPTURE_USED_DIR)
	@echo "=== check-scan-capture-used-spare: $$(sed -n '1s/^# //p' $(SCAN_CAPTURE_USED_CASE))"
	@sed -f $(SCAN_CAPTURE_USED_CASE) $(SCAN_CAPTURE_NETLIST) > $(SCAN_CAPTURE_USED_DIR)/gate_used.v
	@if cmp -s $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_USED_DIR)/gate_used.v; then \
	  echo "$(SCAN_CAPTURE_USED_CASE): the edit changed nothing"; exit 1; fi
	@$(call case_used_spares,$(SCAN_CAPTURE_USED_CASE),$(SCAN_CAPTURE_USED_DIR)/gate_used.used)
	$(SCAN_CAPTURE) --netlist $(SCAN_CAPTURE_USED_DIR)/gate_used.v --used-spares $(SCAN_CAPTURE_USED_DIR)/gate_used.used \
	  --work $$(readlink -f $(SCAN_CAPTURE_USED_DIR))/work
	@if $(SCAN_CAPTURE) --netlist $(SCAN_CAPTURE_USED_DIR)/gate_used.v --used-spares $(USED_SPARES) \
	  --work $$(readlink -f $(SCAN_CAPTURE_USED_DIR))/unlisted > $(SCAN_CAPTURE_USED_DIR)/unlisted.log 2>&1; then \
	  echo "check-scan-capture-used-spare: the check passed the used spares without the list"; exit 1; fi
	@grep -E "$$(sed -n 's/^# expect unlisted: //p' $(SCAN_CAPTURE_USED_CASE))" $(SCAN_CAPTURE_USED_DIR)/unlisted.log || \
	  { tail -20 $(SCAN_CAPTURE_USED_DIR)/unlisted.log; \
	    echo "check-scan-capture-used-spare: without the list the check failed, but not for the expected reason"; exit 1; }
	@echo "check-scan-capture-used-spare: passed with the spares listed, failed without, as it must"

fault-scan-capture:
	$(call edited,tests/cases/scan_capture/enable_stuck_low.sed,$(SCAN_CAPTURE_NETLIST),$(CHECK_FAULTS)/enable_stuck_low.v)
	$(call expect_failure,scan_capture_enable,tests/cases/scan_capture/enable_stuck_low.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(CHECK_FAULTS)/enable_stuck_low.v --used-spares $(USED_SPARES) --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	$(call edited,tests/cases/scan_capture/test_enable_on_test_mode.sed,$(SCAN_CAPTURE_NETLIST),$(CHECK_FAULTS)/test_enable_on_test_mode.v)
	$(call expect_failure,scan_capture_test_enable,tests/cases/scan_capture/test_enable_on_test_mode.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(CHECK_FAULTS)/test_enable_on_test_mode.v --used-spares $(USED_SPARES) --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	$(call edited,tests/cases/scan_capture/spare_enable_floating.sed,$(SCAN_CAPTURE_NETLIST),$(CHECK_FAULTS)/spare_enable_floating.v)
	$(call expect_failure,scan_capture_spare_floating,tests/cases/scan_capture/spare_enable_floating.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(CHECK_FAULTS)/spare_enable_floating.v --used-spares $(USED_SPARES) --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	$(call edited,tests/cases/scan_capture/spare_gate_clocks_flop.sed,$(SCAN_CAPTURE_NETLIST),$(CHECK_FAULTS)/spare_gate_clocks_flop.v)
	$(call expect_failure,scan_capture_spare_used,tests/cases/scan_capture/spare_gate_clocks_flop.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(CHECK_FAULTS)/spare_gate_clocks_flop.v --used-spares $(USED_SPARES) --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	$(call edited,tests/cases/scan_capture/spare_nand_used.sed,$(SCAN_CAPTURE_NETLIST),$(CHECK_FAULTS)/spare_nand_used.v)
	$(call expect_failure,scan_capture_spare_nand_used,tests/cases/scan_capture/spare_nand_used.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(CHECK_FAULTS)/spare_nand_used.v --used-spares $(USED_SPARES) --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	$(call edited,tests/cases/scan_capture/used_gate_test_enable_tied.sed,$(SCAN_CAPTURE_NETLIST),$(CHECK_FAULTS)/used_gate_test_enable_tied.v)
	@$(call case_used_spares,tests/cases/scan_capture/used_gate_test_enable_tied.sed,$(CHECK_FAULTS)/used_gate_test_enable_tied.used)
	$(call expect_failure,scan_capture_used_gate_test_enable,tests/cases/scan_capture/used_gate_test_enable_tied.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(CHECK_FAULTS)/used_gate_test_enable_tied.v \
	  --used-spares $(CHECK_FAULTS)/used_gate_test_enable_tied.used --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	@$(call case_used_spares,tests/cases/scan_capture/used_unplanned.sed,$(CHECK_FAULTS)/used_unplanned.used)
	$(call expect_failure,scan_capture_used_unplanned,tests/cases/scan_capture/used_unplanned.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(SCAN_CAPTURE_NETLIST) --used-spares $(CHECK_FAULTS)/used_unplanned.used \
	  --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)
	@$(call case_used_spares,tests/cases/scan_capture/used_stale.sed,$(CHECK_FAULTS)/used_stale.used)
	$(call expect_failure,scan_capture_used_stale,tests/cases/scan_capture/used_stale.sed,\
	  $(SCAN_CAPTURE) --patterns 2 --netlist $(SCAN_CAPTURE_NETLIST) --used-spares $(CHECK_FAULTS)/used_stale.used \
	  --work $$(readlink -f $(CHECK_FAULTS))/scan_capture)

check-four-state:
	@mkdir -p $(CHECK_DIR)
	for netlist in $(STATE_NETLISTS); do \
	  $(PYTHON) checks/four_state.py --netlist $$netlist $(SIM_INPUTS) --reset-ns $(RESET_MIN_NS) \
	    --work $$(readlink -f $(CHECK_DIR))/four_state/$$(basename $$netlist .v) --sim '$(GATE_SIM_CMD)' || exit 1; \
	done

# Each check must fail on its bad input, for the reason that the case states
# The first four need the synthesized and placed design, the others the final layout
CHECK_FAULTS = $(CHECK_DIR)/faults

define expect_failure
	@echo "=== $(1): $$(sed -n '1s/^# //p' $(2))"
	@if $(3) > $(CHECK_FAULTS)/$(1).out 2>&1; then cat $(CHECK_FAULTS)/$(1).out; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E "$$(sed -n 's/^# expect: //p' $(2))" $(CHECK_FAULTS)/$(1).out || \
	  { tail -20 $(CHECK_FAULTS)/$(1).out; echo "$(1): the check failed, but not for the expected reason"; exit 1; }
endef

define edited
	@mkdir -p $(CHECK_FAULTS)
	@sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "$(1): the edit changed nothing"; exit 1; fi
endef

.PHONY: own-check-faults own-check-faults-placed own-check-faults-routed fault-clock-tree fault-clock-slew \
  fault-hold-buffers fault-vt-share fault-utilization fault-bump-map fault-lane-latency fault-scan-shift fault-four-state
check-faults: own-check-faults-placed
own-check-faults: own-check-faults-placed own-check-faults-routed
own-check-faults-placed: fault-utilization fault-bump-map fault-lane-latency fault-scan-shift fault-four-state
	@echo "utilization, bump_map, lane_latency, scan_shift and four_state failed on their bad inputs, as they must"
own-check-faults-routed: fault-clock-tree fault-clock-slew fault-hold-buffers fault-vt-share fault-drc-windows fault-scan-capture \
  fault-spare-table fault-pin-table
	@echo "clock_tree, clock_slew, hold_buffers, vt_share, drc_windows, scan_capture, spare_table and pin_table failed on their bad inputs, as they must"

fault-clock-tree:
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,clock_tree_over_limit,tests/cases/clock_tree/offset_over_limit.tsv,\
	  env CHECK_DEF=$(FINAL_DEF) CHECK_SPEF='$(FINAL_SPEF)' CHECK_OFFSETS=tests/cases/clock_tree/offset_over_limit.tsv \
	  OFFSET_TABLE=$(CHECK_FAULTS)/offset_table.rst $(OPENROAD) checks/clock_tree.tcl)
	$(call expect_failure,clock_tree_off_schedule,tests/cases/clock_tree/offset_off_schedule.tsv,\
	  env CHECK_DEF=$(FINAL_DEF) CHECK_SPEF='$(FINAL_SPEF)' CHECK_OFFSETS=tests/cases/clock_tree/offset_off_schedule.tsv \
	  OFFSET_TABLE=$(CHECK_FAULTS)/offset_table.rst $(OPENROAD) checks/clock_tree.tcl)

fault-clock-slew:
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,clock_slew,tests/cases/clock_slew/tight_limit.sdc,\
	  env CHECK_MODE=func CHECK_CORNERS=ss CHECK_DEF=$(FINAL_DEF) CHECK_SPEF='$(FINAL_SPEF)' \
	  CHECK_SDC=tests/cases/clock_slew/tight_limit.sdc $(OPENROAD) checks/clock_slew.tcl)

fault-hold-buffers:
	$(call edited,tests/cases/hold_buffers/hold_renamed.sed,$(FINAL_DEF),$(CHECK_FAULTS)/hold_renamed.def)
	$(call expect_failure,hold_buffers,tests/cases/hold_buffers/hold_renamed.sed,\
	  $(PYTHON) checks/hold_buffers.py --def $(CHECK_FAULTS)/hold_renamed.def $(LEF_OPTIONS) $(REPAIR_LOGS))

fault-vt-share:
	$(call edited,tests/cases/vt_share/all_slvt.sed,$(FINAL_DEF),$(CHECK_FAULTS)/all_slvt.def)
	$(call expect_failure,vt_share,tests/cases/vt_share/all_slvt.sed,\
	  $(PYTHON) checks/vt_share.py --def $(CHECK_FAULTS)/all_slvt.def $(LEF_OPTIONS))

# A floorplan of the same netlist sized at another setting, without the kept
# outline, in a folder of its own
SETTING_CASE_DIR = $(B)/cases/floorplan_70

fault-utilization: $(NETLIST)
	$(call edited,tests/cases/utilization/rows_removed.sed,$(B)/floorplan/floorplan.def,$(CHECK_FAULTS)/rows_removed.def)
	$(call expect_failure,utilization,tests/cases/utilization/rows_removed.sed,\
	  $(UTILIZATION) --stage floorplan=$(CHECK_FAULTS)/rows_removed.def --size $(B)/floorplan/floorplan_size.json)
	$(MAKE) --no-print-directory floorplan BUILD_DIR=$(SETTING_CASE_DIR) NETLIST=$(NETLIST) FLOORPLAN_UTILIZATION=0.70 FLOORPLAN_OUTLINE= \
	  > $(CHECK_FAULTS)/floorplan_70.log 2>&1 || { tail -20 $(CHECK_FAULTS)/floorplan_70.log; exit 1; }
	$(call expect_failure,utilization_setting,tests/cases/utilization/setting_70.txt,\
	  $(UTILIZATION) --stage floorplan=$(SETTING_CASE_DIR)/floorplan/floorplan.def)

# The case file names the bad input, a south band pitch that brings pads within the gap
fault-bump-map:
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,bump_map,tests/cases/bump_map/south_pitch_17.txt,\
	  $(PYTHON) flow/bump_map.py --def $(B)/floorplan/floorplan.def --floorplan $(B)/floorplan/floorplan.json \
	  --out $(CHECK_FAULTS)/bumps_south_pitch_17.toml --south-pitch 17)

fault-lane-latency: $(WORKLOAD_LOG)
	$(call edited,tests/cases/lane_latency/lane_missing.sed,$(WORKLOAD_LOG),$(CHECK_FAULTS)/lane_missing.log)
	$(call expect_failure,lane_latency,tests/cases/lane_latency/lane_missing.sed,\
	  $(PYTHON) checks/lane_latency.py --log $(CHECK_FAULTS)/lane_missing.log)

fault-scan-shift:
	$(call edited,tests/cases/scan_shift/scan_input_moved.sed,$(B)/scan_stitch/scan_stitch.v,$(CHECK_FAULTS)/scan_input_moved.v)
	$(call expect_failure,scan_shift,tests/cases/scan_shift/scan_input_moved.sed,\
	  $(PYTHON) checks/scan_shift.py --netlist $(CHECK_FAULTS)/scan_input_moved.v --chains $(B)/scan_stitch/scan_chains.txt \
	  $(SIM_INPUTS) --work $$(readlink -f $(CHECK_FAULTS))/scan_shift --sim '$(GATE_SIM_CMD)')

fault-four-state:
	$(call edited,tests/cases/four_state/reset_cut.sed,$(NETLIST),$(CHECK_FAULTS)/reset_cut.v)
	$(call expect_failure,four_state,tests/cases/four_state/reset_cut.sed,\
	  $(PYTHON) checks/four_state.py --netlist $(CHECK_FAULTS)/reset_cut.v $(SIM_INPUTS) --reset-ns $(RESET_MIN_NS) \
	  --work $$(readlink -f $(CHECK_FAULTS))/four_state --sim '$(GATE_SIM_CMD)')

# Rebuild the level to GDS, run the whole sign-off in both modes, then the
# project's own checks with their bad inputs and the hand-off views; a
# failure of any part fails the target once every part has run
.PHONY: signoff
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
signoff: final
	status=0; \
	signoff run signoff/davangere_map.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks check-faults own-check-faults-routed views fault-views || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed"; fi; \
	exit $$status

# Earlier releases, rebuilt and signed off from their own commits. The
# commit's tree is exported into the build folder and its own make signoff
# runs there: release 1.1's commit rebuilds and signs off release 1.0 and
# then the ECO of release 1.1. An exported tree has no locked copy beside
# it, so its lock check reads not applicable.
RELEASE_1_1_COMMIT = 2f9c35a
RELEASE_DIR = build/release_1_1
.PHONY: release-1.1
release-1.1:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive --format=tar $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_DIR)
	cd $$(readlink -f $(RELEASE_DIR)) && $(MAKE) --no-print-directory signoff THREADS=$(THREADS) \
	  SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS='$(SIGNOFF_ARGS)'

# Release 1.2, rebuilt and signed off from its own commit in the same way. Its
# layout repeats exactly at the thread count that made it (THREADS=8).
RELEASE_1_2_COMMIT = 23d3a48
RELEASE_1_2_DIR = build/release_1_2
.PHONY: release-1.2
release-1.2:
	rm -rf $(RELEASE_1_2_DIR)
	mkdir -p $(RELEASE_1_2_DIR)
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR)
	cd $$(readlink -f $(RELEASE_1_2_DIR)) && $(MAKE) --no-print-directory signoff THREADS=$(THREADS) \
	  SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS='$(SIGNOFF_ARGS)'

# Outline, macros and pins of release 1.1's final layout, which the sign-off's
# [frozen] table keeps; the committed extract is compared with one made again
# from the DEF that make release-1.1 builds
RELEASE_1_1_DEF ?= $(RELEASE_DIR)/build/davangere_map_eco/final/final.def
FROZEN_EXTRACT = signoff/release_1_1_outline.def
.PHONY: check-frozen-extract fault-frozen-extract
check-frozen-extract:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/frozen_extract.py --def $(RELEASE_1_1_DEF) --release 1.1 --out $(CHECK_DIR)/release_1_1_outline.def
	diff <(grep -v '^#' $(FROZEN_EXTRACT)) <(grep -v '^#' $(CHECK_DIR)/release_1_1_outline.def) \
	  && echo "frozen extract: PASS: $(FROZEN_EXTRACT) equals the extract of $(RELEASE_1_1_DEF) but for its header"

fault-frozen-extract:
	$(call edited,tests/cases/frozen_extract/pin_moved.sed,$(RELEASE_1_1_DEF),$(CHECK_FAULTS)/pin_moved.def)
	$(call expect_failure,frozen_extract,tests/cases/frozen_extract/pin_moved.sed,\
	  $(PYTHON) flow/frozen_extract.py --def $(CHECK_FAULTS)/pin_moved.def --release 1.1 --out $(CHECK_FAULTS)/pin_moved_outline.def \
	  && diff <(grep -v '^#' $(FROZEN_EXTRACT)) <(grep -v '^#' $(CHECK_FAULTS)/pin_moved_outline.def))

# Die, macros and pins of release 1.2's final layout, against which a smaller
# derivative keeps the ports and the order of the pins along each edge; the
# committed extract is compared, below its header, with one made again from
# the DEF that make release-1.2 builds
RELEASE_1_2_DEF ?= $(RELEASE_1_2_DIR)/build/davangere_map/final/final.def
RELEASE_1_2_EXTRACT = signoff/release_1_2_pins.def
RELEASE_1_2_CASE = tests/cases/frozen_extract/pins_swapped.sed
DEF_BELOW_HEADER = awk 'body || !/^\#/ { body = 1; print }'
.PHONY: check-release-1-2-extract fault-release-1-2-extract
check-release-1-2-extract:
	@test -f $(RELEASE_1_2_DEF) || { echo "release 1.2 extract: FAIL: $(RELEASE_1_2_DEF) is missing (make release-1.2 builds it)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/frozen_extract.py --def $(RELEASE_1_2_DEF) --release 1.2 --keep pins --out $(CHECK_DIR)/release_1_2_pins.def
	diff <($(DEF_BELOW_HEADER) $(RELEASE_1_2_EXTRACT)) <($(DEF_BELOW_HEADER) $(CHECK_DIR)/release_1_2_pins.def) \
	  && echo "release 1.2 extract: PASS: $(RELEASE_1_2_EXTRACT) equals the extract of $(RELEASE_1_2_DEF) below its header"

fault-release-1-2-extract:
	$(call edited,$(RELEASE_1_2_CASE),$(RELEASE_1_2_DEF),$(CHECK_FAULTS)/pins_swapped.def)
	$(call expect_failure,release_1_2_extract,$(RELEASE_1_2_CASE),\
	  $(PYTHON) flow/frozen_extract.py --def $(CHECK_FAULTS)/pins_swapped.def --release 1.2 --keep pins \
	  --out $(CHECK_FAULTS)/pins_swapped_pins.def \
	  && diff <($(DEF_BELOW_HEADER) $(RELEASE_1_2_EXTRACT)) <($(DEF_BELOW_HEADER) $(CHECK_FAULTS)/pins_swapped_pins.def))

# Position of every signal pin of the final layout for the integration notes,
# written only when the ports and the edge and order of every pin are release
# 1.2's. The bad input swaps two pins by name, so it applies to any layout.
PIN_TABLE ?= doc/pin_positions.rst
RELEASE_1_2_PINS = $(RELEASE_1_2_EXTRACT)
PIN_TABLE_CASE = tests/cases/pin_table/pins_swapped.sed
.PHONY: pin-table fault-pin-table
pin-table:
	$(PYTHON) flow/pin_table.py --def $(FINAL_DEF) --reference $(RELEASE_1_2_PINS) --release 2.0 --reference-release 1.2 \
	  --out $(PIN_TABLE)

fault-pin-table:
	$(call edited,$(PIN_TABLE_CASE),$(FINAL_DEF),$(CHECK_FAULTS)/pin_table_swapped.def)
	$(call expect_failure,pin_table,$(PIN_TABLE_CASE),\
	  $(PYTHON) flow/pin_table.py --def $(CHECK_FAULTS)/pin_table_swapped.def --reference $(RELEASE_1_2_PINS) \
	  --out $(CHECK_FAULTS)/pin_positions.rst)

# Further draws of the sign-off's DRC deck on the final layout, one --seed
# each, until every window of the die has been checked. A draw depends on the
# layout as well as on its seed; these 19 seeds with the whole sign-off's own
# draw hold every window of release 2.0's layout (run record *Release 2.0
# layout*, section DRC windows). Release 1.2's layout needed another set (1 3 6
# 7 21 28 33 39 62 71 101 103 118 237 500 615 784 1528 1698), and release 1.0's
# a third (run record *DRC windows of the whole die*).
.PHONY: drc-windows drc-draws check-drc-windows fault-drc-windows
DRC_SEEDS ?= 3 4 5 6 7 10 13 24 25 30 36 39 40 50 63 64 71 72 80
SIGNOFF_DIR ?= build/signoff
DRC_CONFIG ?= signoff/davangere_map.toml
DRC_NAME ?= $(DESIGN)
DRC_PREFIX ?=
DRC_CHANGED_FROM ?=
DRC_DRAWS ?= $(SIGNOFF_DIR)/$(DRC_NAME) $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_DIR)/$(DRC_PREFIX)drc_seed$(seed))
drc-draws: final
	@mkdir -p $(SIGNOFF_DIR)
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(DRC_CONFIG) --only drc --seed $$seed --out $(SIGNOFF_DIR)/$(DRC_PREFIX)drc_seed$$seed \
	    -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/$(DRC_PREFIX)drc_seed$$seed.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) +drc|^SIGNOFF' $(SIGNOFF_DIR)/$(DRC_PREFIX)drc_seed$$seed.log; \
	done; exit $$status

drc-windows: drc-draws
	$(MAKE) --no-print-directory check-drc-windows

check-drc-windows:
	$(KLAYOUT_PYTHON) checks/drc_windows.py --def $(FINAL_DEF) $(if $(DRC_CHANGED_FROM),--changed-from $(DRC_CHANGED_FROM)) $(DRC_DRAWS)

DRC_OTHER_DEF ?= $(B)/detail_place/detail_place.def
fault-drc-windows:
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,drc_windows_default_draw,tests/cases/drc_windows/default_draw_alone.txt,\
	  $(KLAYOUT_PYTHON) checks/drc_windows.py --def $(FINAL_DEF) $(SIGNOFF_DIR)/$(DRC_NAME))
	$(call expect_failure,drc_windows_other_layout,tests/cases/drc_windows/other_layout.txt,\
	  $(KLAYOUT_PYTHON) checks/drc_windows.py --def $(DRC_OTHER_DEF) $(DRC_DRAWS))

# Table of the spare-cell islands on the final layout, and the bad layouts
# that it must refuse
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_TABLE_CMD = $(PYTHON) flow/spare_table.py $(LEF_OPTIONS) --spares $(SPARE_PLAN)
.PHONY: spare-table fault-spare-table
spare-table:
	$(SPARE_TABLE_CMD) --def $(FINAL_DEF) --out $(SPARE_TABLE)

fault-spare-table:
	$(call edited,tests/cases/spare_table/island_incomplete.sed,$(FINAL_DEF),$(CHECK_FAULTS)/island_incomplete.def)
	$(call expect_failure,spare_table_incomplete,tests/cases/spare_table/island_incomplete.sed,\
	  $(SPARE_TABLE_CMD) --def $(CHECK_FAULTS)/island_incomplete.def --out $(CHECK_FAULTS)/spare_cells.rst)
	$(call edited,tests/cases/spare_table/island_missing.sed,$(FINAL_DEF),$(CHECK_FAULTS)/island_missing.def)
	$(call expect_failure,spare_table_missing,tests/cases/spare_table/island_missing.sed,\
	  $(SPARE_TABLE_CMD) --def $(CHECK_FAULTS)/island_missing.def --out $(CHECK_FAULTS)/spare_cells.rst)

# Static drop by metal and via level on the final layout, a diagnosis of the
# power grid; sign-off judges the drop limit
.PHONY: ir-levels
ir-levels:
	@mkdir -p $(CHECK_DIR)/ir_levels
	CHECK_DEF=$(FINAL_DEF) CHECK_BUMPS=signoff/bumps.toml CHECK_OUT=$(CHECK_DIR)/ir_levels/ir_levels.txt \
	  $(OPENROAD) checks/ir_levels.tcl 2>&1 | tee $(CHECK_DIR)/ir_levels/ir_levels.log | grep '^ir_levels:'

# Hand-off views and their read-back checks
include flow/views.mk

# Power by part and unit, and the load rates of the register groups
include checks/power.mk

# Clock gate assertion bench beside the locked testbench
include tests/gating/gating.mk
include tests/formal/formal.mk

# Release 1.1 against the RTL outside the units that the unit equivalence
# proves. The files that the control-law mend and the packed transcoder
# register changed there are read from release 2.0's RTL.
RELEASE_DIFF_DIR = $(B)/release_diff
RELEASE_DIFF_PROVED = gearbox.sv gmp_mapper.sv lane_buffer.sv sram_256x34.sv output_calendar.sv config_receiver.sv
RELEASE_DIFF_OLD_COMMIT = 548bbdd
RELEASE_DIFF_PINNED_COMMIT = a72719e
RELEASE_DIFF_PINNED = lane.sv rx_front.sv transcoder.sv
RELEASE_DIFF_OPTIONS = --proved '$(RELEASE_DIFF_PROVED)' --pinned '$(RELEASE_DIFF_PINNED)' \
  --pinned-label 'release 2.0 ($(RELEASE_DIFF_PINNED_COMMIT))'
.PHONY: check-release-diff fault-release-diff
check-release-diff:
	rm -rf $(RELEASE_DIFF_DIR)/old $(RELEASE_DIFF_DIR)/pinned && mkdir -p $(RELEASE_DIFF_DIR)/old $(RELEASE_DIFF_DIR)/pinned
	git archive --format=tar $(RELEASE_DIFF_OLD_COMMIT) rtl | tar -x -C $(RELEASE_DIFF_DIR)/old
	git archive --format=tar $(RELEASE_DIFF_PINNED_COMMIT) rtl | tar -x -C $(RELEASE_DIFF_DIR)/pinned
	$(PYTHON) checks/release_diff.py --old-dir $(RELEASE_DIFF_DIR)/old/rtl --new-files '$(RTL_FILES)' \
	  --pinned-dir $(RELEASE_DIFF_DIR)/pinned/rtl $(RELEASE_DIFF_OPTIONS)

# One case edits a pinned file of release 2.0, the other a file of the current RTL
RELEASE_DIFF_CASE = tests/cases/release_diff/lane_sync_stages.sed
RELEASE_DIFF_CURRENT_CASE = tests/cases/release_diff/otn_reset_stages.sed
fault-release-diff:
	rm -rf $(RELEASE_DIFF_DIR)/fault && mkdir -p $(RELEASE_DIFF_DIR)/fault/old $(RELEASE_DIFF_DIR)/fault/pinned
	git archive --format=tar $(RELEASE_DIFF_OLD_COMMIT) rtl | tar -x -C $(RELEASE_DIFF_DIR)/fault/old
	git archive --format=tar $(RELEASE_DIFF_PINNED_COMMIT) rtl | tar -x -C $(RELEASE_DIFF_DIR)/fault/pinned
	cp $(RELEASE_DIFF_DIR)/fault/pinned/rtl/lane.sv $(RELEASE_DIFF_DIR)/fault/lane.sv
	$(call edited,$(RELEASE_DIFF_CASE),$(RELEASE_DIFF_DIR)/fault/lane.sv,$(RELEASE_DIFF_DIR)/fault/pinned/rtl/lane.sv)
	$(call expect_failure,release_diff,$(RELEASE_DIFF_CASE),\
	  $(PYTHON) checks/release_diff.py --old-dir $(RELEASE_DIFF_DIR)/fault/old/rtl --new-files '$(RTL_FILES)' \
	  --pinned-dir $(RELEASE_DIFF_DIR)/fault/pinned/rtl $(RELEASE_DIFF_OPTIONS))
	mkdir -p $(RELEASE_DIFF_DIR)/fault/rtl && cp $(RTL_FILES) $(RELEASE_DIFF_DIR)/fault/rtl/
	git archive --format=tar $(RELEASE_DIFF_PINNED_COMMIT) rtl | tar -x -C $(RELEASE_DIFF_DIR)/fault/pinned
	$(call edited,$(RELEASE_DIFF_CURRENT_CASE),rtl/davangere_map.sv,$(RELEASE_DIFF_DIR)/fault/rtl/davangere_map.sv)
	$(call expect_failure,release_diff_current,$(RELEASE_DIFF_CURRENT_CASE),\
	  $(PYTHON) checks/release_diff.py --old-dir $(RELEASE_DIFF_DIR)/fault/old/rtl \
	  --new-files '$(addprefix $(RELEASE_DIFF_DIR)/fault/rtl/,$(notdir $(RTL_FILES)))' \
	  --pinned-dir $(RELEASE_DIFF_DIR)/fault/pinned/rtl $(RELEASE_DIFF_OPTIONS))
