# Layout of release 1.1: the lane alarms on release 1.0's routed block

ECO_THREADS ?= 8
ECO_CELLS_DIR = $(ECO_BUILD)/eco_cells
ECO_CELLS_TCL = $(ECO_CELLS_DIR)/eco_cells.tcl
ECO_STAGES = $(ECO_BUILD)/alarm_eco
ECO_CHECK_FAULTS = $(ECO_BUILD)/faults
ECO_PNR = env BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) ECO_BASE_DIR=$(BASE_BUILD) ECO_CELLS=$(ECO_CELLS_TCL) \
  $(PNR_CMD)

# Release 1.0's views and the patched synthesis are inputs by content alone:
# make layout and make eco-synth write them, and this file never starts a
# stage of release 1.0
ECO_BASE_VIEWS = $(BASE_BUILD)/final/final.odb $(BASE_BUILD)/final/final.def $(BASE_BUILD)/eco/eco.spef

.PHONY: eco-cells eco-layout fault-eco-gated-leaf
eco-cells: $(ECO_CELLS_TCL)
eco-layout: $(ECO_BUILD)/final/final.gds

# Cells and connections to copy from the patched netlist
$(ECO_CELLS_DIR)/inputs.sha: $(ECO_SYNTH) $(ECO_BUILD)/synth/synth_registers.tsv \
    $(BASE_BUILD)/synth/synth_registers.tsv $(BASE_BUILD)/final/final.def eco/eco_cells.py FORCE
	$(signature)

$(ECO_CELLS_TCL): $(ECO_CELLS_DIR)/inputs.sha
	$(PYTHON) eco/eco_cells.py --netlist $(ECO_SYNTH) --registers $(ECO_BUILD)/synth/synth_registers.tsv \
	  --release-registers $(BASE_BUILD)/synth/synth_registers.tsv --def $(BASE_BUILD)/final/final.def \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LEF_FILES))) --out $@ 2>&1 | tee $(@D)/eco_cells.log

# Copy and place the cells, then clock and stitch them, then route what changed
$(ECO_STAGES)/inputs.sha: $(ECO_CELLS_TCL) $(ECO_BASE_VIEWS) $(BASE_BUILD)/scan_stitch/scan_chains.txt \
    eco/lane_alarms.tcl $(FLOW_COMMON) FORCE
	$(signature)

$(ECO_STAGES)/edit.odb: $(ECO_STAGES)/inputs.sha
	@echo "=== lane alarms: edit ($$(date +%H:%M:%S))"
	ECO_STAGE=edit $(ECO_PNR) eco/lane_alarms.tcl 2>&1 | tee $(@D)/edit.log

$(ECO_STAGES)/connect.odb: $(ECO_STAGES)/edit.odb
	@echo "=== lane alarms: connect ($$(date +%H:%M:%S))"
	ECO_STAGE=connect $(ECO_PNR) eco/lane_alarms.tcl 2>&1 | tee $(@D)/connect.log

$(ECO_BUILD)/route/route.odb: $(ECO_STAGES)/connect.odb
	@echo "=== lane alarms: route ($$(date +%H:%M:%S))"
	ECO_STAGE=route $(ECO_PNR) eco/lane_alarms.tcl 2>&1 | tee $(ECO_STAGES)/route.log

# The release's repair step on the routed ECO, which writes its final views
$(ECO_BUILD)/eco/inputs.sha: $(ECO_BUILD)/route/route.odb $(FLOW_COMMON) flow/eco.tcl FORCE
	$(signature)

$(ECO_BUILD)/eco/eco.odb: $(ECO_BUILD)/eco/inputs.sha
	@mkdir -p $(ECO_BUILD)/final
	@echo "=== eco ($$(date +%H:%M:%S))"
	env BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) $(PNR_CMD) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/eco/eco.odb flow/merge_gds.py flow/layout_picture.py eco/eco_picture.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(ECO_BUILD)/final/final.def --top $(DESIGN) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_OPTIONS) \
	  $(addprefix --gds ,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	  --abstract fakeram7_256x34 --out $@
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/layout_picture.py $(LEF_OPTIONS) --wires \
	  --def $(ECO_BUILD)/final/final.def --png $(ECO_BUILD)/final/final.png
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) eco/eco_picture.py $(LEF_OPTIONS) --start $(BASE_BUILD)/final/final.def \
	  --def $(ECO_BUILD)/final/final.def --png $(ECO_BUILD)/final/eco_cells.png

# The clock step forced onto a gated leaf must stop, for the reason that the case states
ECO_GATED_CASE = tests/cases/eco/gated_leaf.txt
fault-eco-gated-leaf: $(ECO_STAGES)/edit.odb
	@mkdir -p $(ECO_CHECK_FAULTS)
	@echo "=== eco_gated_leaf: $$(sed -n '1s/^# //p' $(ECO_GATED_CASE))"
	@leaf=$$(grep -v '^#' $(ECO_GATED_CASE) | head -1); test -n "$$leaf" || { echo "$(ECO_GATED_CASE) names no leaf"; exit 1; }; \
	if ECO_STAGE=clock ECO_FORCE_LEAF="$$leaf" $(ECO_PNR) eco/lane_alarms.tcl > $(ECO_CHECK_FAULTS)/gated_leaf.out 2>&1; then \
	  tail -20 $(ECO_CHECK_FAULTS)/gated_leaf.out; echo "eco_gated_leaf: the clock step took a gated leaf"; exit 1; fi
	@grep -E "$$(sed -n 's/^# expect: //p' $(ECO_GATED_CASE))" $(ECO_CHECK_FAULTS)/gated_leaf.out || \
	  { tail -20 $(ECO_CHECK_FAULTS)/gated_leaf.out; echo "eco_gated_leaf: the clock step stopped, but not for the expected reason"; exit 1; }

# Removed cells for the frozen check's exception, against the committed list
$(ECO_BUILD)/final/frozen_except.toml: $(ECO_BUILD)/final/final.gds eco/frozen_except.py
	$(PYTHON) eco/frozen_except.py --start $(BASE_BUILD)/final/final.def --final $(ECO_BUILD)/final/final.def \
	  --removed $(ECO_BUILD)/route/alarm_eco_summary.txt --out $@
eco-layout: $(ECO_BUILD)/final/frozen_except.toml
