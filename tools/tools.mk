# Team tool commands

DESIGN ?= davangere_map
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
TOOL_THREADS ?= 4

# Source list and include folders, read from the design description
DESIGN_FIELD = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))' $(1))
ifndef RTL_FILES
RTL_FILES := $(call DESIGN_FIELD,files)
endif
ifndef RTL_INCLUDES
RTL_INCLUDES := $(call DESIGN_FIELD,inc)
endif

# Slow corner views: LVT first, SLVT allowed, the macro last
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/fakeram7_256x34.lib
# The layout may also resize flip-flops into SLVT
LAYOUT_LIBS = $(SLOW_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
SLOW_LEFS = \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# Synthesis
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_TOP ?= $(DESIGN)
SYNTH_SDC ?= constraints/func.sdc
SYNTH_CMD = gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl

.PHONY: synth
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(RTL_FILES) $(SYNTH_SDC) design.json tools/synth.tcl tools/tools.mk tools/cell_report.py
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/synth.run.json
	SYNTH_TOP='$(SYNTH_TOP)' \
	SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_LEFS='$(SLOW_LEFS)' \
	SYNTH_RC='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_OUT='$(SYNTH_DIR)' \
	SYNTH_THREADS='$(TOOL_THREADS)' \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/cell_report.py --netlist $(SYNTH_DIR)/synth.v --top $(SYNTH_TOP) \
	  --libs '$(SLOW_LIBS)' --out $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt

# Layout: each stage script runs in a fresh session and exits
PNR_CMD = laypnr -no_init -no_splash -exit

# Timing models: gate inputs timed one by one, not as switching together
VIEWS_MODEL_HOOK = tools/views_model.tcl

# Simulation: four-state simulation that compiles and runs at once
SIM_CMD = poppy sim

# Equivalence of the last netlist of the flow through global placement with the RTL
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_STAGES = detail_place/detail_place.v scan_stitch/scan_stitch.v global_place/global_place.v synth/synth.v
EQUIV_NETLIST ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,$(EQUIV_STAGES))) $(SYNTH_DIR)/synth.v)
ifndef EQUIV_CLOCKS
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(",".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
endif
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_HELD_PORTS ?= scan_en=0
EQUIV_WALL_S ?= 3600
EQUIV_REF_CMD = gatesyn ref
EQUIV_CMD = eqcheck --config

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	python3 tools/equiv_run.py \
	  --top $(DESIGN) \
	  --netlist $(EQUIV_NETLIST) \
	  --stages $(SYNTH_DIR)/stages \
	  --rtl '$(RTL_FILES)' \
	  --includes '$(RTL_INCLUDES)' \
	  --libs '$(LAYOUT_LIBS)' \
	  --clocks '$(EQUIV_CLOCKS)' \
	  --remove-ports '$(EQUIV_REMOVED_PORTS)' \
	  --hold '$(EQUIV_HELD_PORTS)' \
	  --wall $(EQUIV_WALL_S) \
	  --threads $(TOOL_THREADS) \
	  --template tools/equiv.yaml.in \
	  --ref-cmd '$(EQUIV_REF_CMD)' \
	  --equiv-cmd '$(EQUIV_CMD)' \
	  --work $(EQUIV_DIR)

# Equivalence of the synthesized netlist with release 1.1's RTL, the clock
# gates taken as enables. Release 1.1's RTL is rtl/ at commit 548bbdd, where
# it was folded into the source.
EQUIV_RELEASE_COMMIT ?= 548bbdd
EQUIV_RELEASE_DIR ?= $(BUILD_DIR)/equiv_release
# The SRAM clock gates are wired through: the reference compares the macros at
# their pins, and a gated SRAM clock differs there by design (the specification
# argues that the ports cannot see it, and the gate-level runs simulate it)
EQUIV_RELEASE_BYPASS ?= u_lane*.u_buffer.u_sram_*.u_clock_gate
# The functional mode holds test_mode low as well; in test mode the resets do
# not reach the gates, which the scan simulations cover instead
EQUIV_RELEASE_HELD_PORTS ?= scan_en=0 test_mode=0
.PHONY: equiv-release
equiv-release: $(SYNTH_DIR)/synth.v
	rm -rf $(EQUIV_RELEASE_DIR)/source
	mkdir -p $(EQUIV_RELEASE_DIR)/source
	git archive --format=tar $(EQUIV_RELEASE_COMMIT) rtl design.json | tar -x -C $(EQUIV_RELEASE_DIR)/source
	python3 tools/equiv_run.py \
	  --top $(DESIGN) \
	  --netlist $(SYNTH_DIR)/synth.v \
	  --stages $(SYNTH_DIR)/stages \
	  --rtl "$$(cd $(EQUIV_RELEASE_DIR)/source && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed 's|rtl/|$(EQUIV_RELEASE_DIR)/source/rtl/|g')" \
	  --libs '$(LAYOUT_LIBS)' \
	  --clocks '$(EQUIV_CLOCKS)' \
	  --remove-ports '$(EQUIV_REMOVED_PORTS)' \
	  --hold '$(EQUIV_RELEASE_HELD_PORTS)' \
	  --wall $(EQUIV_WALL_S) \
	  --threads $(TOOL_THREADS) \
	  --bypass '$(EQUIV_RELEASE_BYPASS)' \
	  --template tools/equiv_release.yaml.in \
	  --ref-cmd '$(EQUIV_REF_CMD)' \
	  --equiv-cmd '$(EQUIV_CMD)' \
	  --work $(EQUIV_RELEASE_DIR)/run

# Equivalence of each unit that release 1.2 changed with release 1.1's unit,
# from the unit's reset, the clock gates taken as enables. Each unit is
# synthesized alone by tools/synth.tcl. The SRAM clock gates of the lane
# buffer are wired through, as in equiv-release. The mapper and the lane
# buffer carry the control-law mend and are no longer release 1.1's, so they
# are taken from release 2.0's RTL (commit a72719e), which is release 1.2's.
# The other units come from the current RTL.
EQUIV_UNITS_DIR ?= $(BUILD_DIR)/equiv_units
EQUIV_UNITS ?= gearbox output_calendar config_receiver_rx config_receiver_otn
EQUIV_UNITS_PINNED ?= gmp_mapper lane_buffer:u_sram_*.u_clock_gate
EQUIV_PINNED_COMMIT ?= a72719e
EQUIV_PINNED_LABEL = release 2.0 RTL, $(EQUIV_PINNED_COMMIT)
EQUIV_UNITS_ADDED_PORTS ?= gearbox:scan_en,gmp_mapper:scan_en,lane_buffer:scan_en,output_calendar:scan_en,config_receiver:scan_en
EQUIV_UNITS_RESET_CYCLES ?= 4
EQUIV_UNITS_WALL_S ?= 1200
EQUIV_UNITS_OPTIONS = --extra tools/equiv_unit_wrappers.sv \
  --add-port '$(EQUIV_UNITS_ADDED_PORTS)' \
  --libs '$(SLOW_LIBS)' \
  --lefs '$(SLOW_LEFS)' \
  --rc $(PLATFORM_DIR)/setRC.tcl \
  --reset-cycles $(EQUIV_UNITS_RESET_CYCLES) \
  --hold 'scan_en=0' \
  --wall $(EQUIV_UNITS_WALL_S) \
  --threads $(TOOL_THREADS) \
  --template tools/equiv_unit.yaml.in --own-template tools/equiv.yaml.in \
  --synth-cmd 'gatesyn tools/synth.tcl' \
  --ref-cmd '$(EQUIV_REF_CMD)' \
  --equiv-cmd '$(EQUIV_CMD)'
.PHONY: equiv-release-units
equiv-release-units:
	rm -rf $(EQUIV_UNITS_DIR)/source $(EQUIV_UNITS_DIR)/pinned
	mkdir -p $(EQUIV_UNITS_DIR)/source $(EQUIV_UNITS_DIR)/pinned
	git archive --format=tar $(EQUIV_RELEASE_COMMIT) rtl | tar -x -C $(EQUIV_UNITS_DIR)/source
	git archive --format=tar $(EQUIV_PINNED_COMMIT) rtl | tar -x -C $(EQUIV_UNITS_DIR)/pinned
	python3 tools/equiv_units.py \
	  --units '$(EQUIV_UNITS)' \
	  --pinned-units '$(EQUIV_UNITS_PINNED)' \
	  --pinned-dir $(EQUIV_UNITS_DIR)/pinned/rtl \
	  --pinned-label '$(EQUIV_PINNED_LABEL)' \
	  --new-files '$(RTL_FILES)' \
	  --old-dir $(EQUIV_UNITS_DIR)/source/rtl \
	  $(EQUIV_UNITS_OPTIONS) \
	  --work $(EQUIV_UNITS_DIR)/run

# The unit job on each faulty copy must end not equivalent. Each case edits
# the RTL files and names the unit that it breaks: a copy of release 2.0's RTL
# for a unit taken from it, a copy of the current RTL for the others.
EQUIV_UNITS_CASES = $(wildcard tests/cases/equiv_units/*.sed)
EQUIV_UNITS_FAULT_DIR = $(EQUIV_UNITS_DIR)/fault
EQUIV_UNITS_PINNED_NAMES = $(foreach unit,$(EQUIV_UNITS_PINNED),$(firstword $(subst :, ,$(unit))))
.PHONY: fault-equiv-release-units
fault-equiv-release-units: $(patsubst tests/cases/equiv_units/%.sed,fault-equiv-units-%,$(EQUIV_UNITS_CASES))
	@echo "equiv-units: each of $(words $(EQUIV_UNITS_CASES)) faulty RTL copies ended not equivalent, as it must"

fault-equiv-units-%: tests/cases/equiv_units/%.sed
	rm -rf $(EQUIV_UNITS_FAULT_DIR)/$*
	mkdir -p $(EQUIV_UNITS_FAULT_DIR)/$*/rtl $(EQUIV_UNITS_FAULT_DIR)/$*/source $(EQUIV_UNITS_FAULT_DIR)/$*/pinned \
	  $(CHECK_FAULTS)
	@grep -q '^# unit: ' $< || { echo "$<: no unit line"; exit 1; }
	git archive --format=tar $(EQUIV_RELEASE_COMMIT) rtl | tar -x -C $(EQUIV_UNITS_FAULT_DIR)/$*/source
	git archive --format=tar $(EQUIV_PINNED_COMMIT) rtl | tar -x -C $(EQUIV_UNITS_FAULT_DIR)/$*/pinned
	cp $(RTL_FILES) $(EQUIV_UNITS_FAULT_DIR)/$*/rtl/
	@unit=$$(sed -n 's/^# unit: //p' $<); folder=$(EQUIV_UNITS_FAULT_DIR)/$*/rtl; source="current RTL"; \
	for name in $(EQUIV_UNITS_PINNED_NAMES); do \
	  if [ "$$name" = "$$unit" ]; then folder=$(EQUIV_UNITS_FAULT_DIR)/$*/pinned/rtl; source="$(EQUIV_PINNED_LABEL)"; fi; \
	done; \
	changed=0; for file in $(notdir $(RTL_FILES)); do \
	  sed -f $< $$folder/$$file > $$folder/$$file.edited; cmp -s $$folder/$$file $$folder/$$file.edited || changed=1; \
	  mv $$folder/$$file.edited $$folder/$$file; \
	done; test $$changed = 1 || { echo "$<: the edit changed nothing in $$source"; exit 1; }; \
	echo "$*: $$unit edited in a copy of $$source"
	$(call expect_failure,equiv_units_$*,$<,\
	  python3 tools/equiv_units.py --only "$$(sed -n 's/^# unit: //p' $<)" \
	  --units '$(EQUIV_UNITS)' --pinned-units '$(EQUIV_UNITS_PINNED)' \
	  --pinned-dir $(EQUIV_UNITS_FAULT_DIR)/$*/pinned/rtl --pinned-label '$(EQUIV_PINNED_LABEL)' \
	  --new-files '$(addprefix $(EQUIV_UNITS_FAULT_DIR)/$*/rtl/,$(notdir $(RTL_FILES)))' \
	  --old-dir $(EQUIV_UNITS_FAULT_DIR)/$*/source/rtl $(EQUIV_UNITS_OPTIONS) \
	  --work $(EQUIV_UNITS_FAULT_DIR)/$*/run)

# Check that every team tool is installed, and print its version
TEAM_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version
