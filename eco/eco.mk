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
ECO_RTL_FILES = $(if $(wildcard $(ECO_SOURCE)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))'))
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory $(ECO_SYNTH) SYNTH_DIR=$(ECO_BUILD)/synth \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')" \
	  RTL_INCLUDES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["inc"]))')"
