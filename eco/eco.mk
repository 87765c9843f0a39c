# Release 1.1: lane alarms, an ECO on the routed database of release 1.0

ECO_DESIGN = davangere_map_eco
ECO_BUILD = build/$(ECO_DESIGN)
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = eco/lane_alarms_rtl.patch $(wildcard eco/lane_alarms_bench.patch)
ECO_SYNTH = $(ECO_BUILD)/synth/synth.v
BASE_BUILD = build/$(DESIGN)

# Patched copy of the RTL, the testbench and the design description. Its
# file names point into the copy, so that sign-off reads the patched sources.
.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh) eco/patched_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	cp design.json $(ECO_SOURCE)/design.base.json
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) eco/patched_design.py --design $(ECO_SOURCE)/design.base.json --root $(ECO_SOURCE) \
	  $(if $(wildcard eco/lane_alarms_bench.json),--bench eco/lane_alarms_bench.json) --out $@

# Synthesis of the patched copy with the release's script
ECO_FIELD = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["$(1)"]))')
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory $(ECO_SYNTH) SYNTH_DIR=$(ECO_BUILD)/synth \
	  RTL_FILES="$(call ECO_FIELD,files)" RTL_INCLUDES="$(call ECO_FIELD,inc)"

# Layout of the ECO on release 1.0's final database. The own checks run
# again with the ECO's folder as the build folder, where the release's stage
# rules already name these files, so that run leaves the ECO's rules out.
ifneq ($(BUILD_DIR),$(ECO_BUILD))
include eco/eco_layout.mk
endif

# Own checks of release 1.1 on the ECO layout. The stages up to the clock
# tree are release 1.0's, and the offsets are its schedule.
ECO_STAGE_DEFS = $(foreach stage,floorplan global_place scan_stitch detail_place cts,$(stage)=$(BASE_BUILD)/$(stage)/$(stage).def) \
  $(foreach stage,route eco final,$(stage)=$(ECO_BUILD)/$(stage)/$(stage).def)
ECO_REPAIR_LOGS = $(addprefix --log ,$(BASE_BUILD)/detail_place/detail_place.log $(BASE_BUILD)/cts/cts.log \
  $(BASE_BUILD)/route/route.log $(BASE_BUILD)/eco/eco.log $(ECO_BUILD)/eco/eco.log)
# Draws that hold every window with a cell or route that the ECO changed,
# chosen from the windows that each seed drew on release 1.0's layout (run
# record *Release 1.1: the lane alarm ECO*); check-drc-windows confirms them
ECO_DRC_SEEDS ?= 1 3 4 6 9 16 21 28 30 39 45 47 63 101 103 118 237
ECO_CHECK_VARS = BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_SYNTH) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_WORK=$(ECO_BUILD)/views_work \
  OFFSETS_FILE=$(BASE_BUILD)/cts/offsets.tsv OFFSET_TABLE=$(ECO_BUILD)/checks/offset_table.rst \
  RTL_FILES="$(call ECO_FIELD,files)" BENCH_TOP_FILE=$(ECO_SOURCE)/tb/tb_davangere_map.sv BENCH_INCLUDE=$(ECO_SOURCE)/tb \
  UTILIZATION_STAGES="$(ECO_STAGE_DEFS)" SCAN_NETLISTS=$(ECO_BUILD)/final/final.v REPAIR_LOGS="$(ECO_REPAIR_LOGS)" \
  DRC_CONFIG=signoff/$(ECO_DESIGN).toml DRC_NAME=$(ECO_DESIGN) DRC_PREFIX=eco_ DRC_SEEDS="$(ECO_DRC_SEEDS)" \
  DRC_CHANGED_FROM=$(BASE_BUILD)/final/final.def DRC_OTHER_DEF=$(ECO_BUILD)/route/route.def

.PHONY: eco-checks eco-views eco-drc-windows eco-signoff
eco-checks: eco-source
	status=0; \
	$(MAKE) --no-print-directory -k checks own-check-faults-routed $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory fault-eco-gated-leaf || status=1; \
	exit $$status

eco-views:
	$(MAKE) --no-print-directory views fault-views $(ECO_CHECK_VARS)

eco-drc-windows:
	$(MAKE) --no-print-directory drc-windows $(ECO_CHECK_VARS)

# Sign-off of release 1.1, then its own checks and hand-off views
eco-signoff:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	status=0; \
	signoff run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-views || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-signoff: a part failed"; fi; \
	exit $$status
