# Hand-off views and their read-back checks

VIEWS_DIR ?= $(B)/views
VIEWS_WORK ?= $(B)/views_work
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_BUMPS ?= signoff/bumps.toml
FINAL_ODB ?= $(B)/final/final.odb
FINAL_GDS ?= $(B)/final/final.gds
STA ?= sta -no_init -no_splash -exit
export VIEWS_DIR VIEWS_WORK

# The views read the routed build as it stands and never start the layout
# stages, whose time stamps can be newer than their results in a fresh
# checkout. Run make final first for a new layout.
VIEW_SOURCES = $(FINAL_ODB) $(FINAL_GDS) $(FINAL_DEF) constraints/func.sdc constraints/shift.sdc \
  $(VIEW_BUMPS) flow/setup.tcl flow/views.tcl $(TOOLS_MK) $(VIEWS_MODEL_HOOK)

VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v $(VIEWS_DIR)/$(DESIGN).gds

.PHONY: views view-files check-views check-view-liberty check-view-layout check-view-sdc check-view-netlist \
  check-view-spef fault-views
views: check-views
view-files: $(VIEW_FILES)

$(VIEWS_WORK)/inputs.sha: FORCE
	@for file in $(VIEW_SOURCES); do \
	  test -f $$file || { echo "views: no $$file to read; make final builds the layout"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: views"; fi

# Functional constraints without the ports' driving cell, for the timing models
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "views: a driving cell is left in $@"; rm -f $@; exit 1; fi

# Timing model and parasitics, one session a corner
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_WORK)/inputs.sha $(VIEWS_WORK)/func_model.sdc
	@echo "=== views $* ($$(date +%H:%M:%S))"
	VIEWS_STEP=$* VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_model.sdc $(PNR_CMD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/$*.log

# Constraints, one session a mode, with every corner's parasitics
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_WORK)/inputs.sha $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
	@echo "=== views $* ($$(date +%H:%M:%S))"
	VIEWS_STEP=$* $(PNR_CMD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/$*.log

# Abstract and netlists
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v &: $(VIEWS_WORK)/inputs.sha
	@echo "=== views abstract ($$(date +%H:%M:%S))"
	VIEWS_STEP=abstract VIEWS_BUMPS=$(VIEW_BUMPS) $(PNR_CMD) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

# Read-back checks
VIEW_CHECK_DIR = $(VIEWS_WORK)/checks
LIBERTY_CHECK = $(PYTHON) checks/views_liberty.py --sta '$(STA)' --jobs $(THREADS) --work $(VIEW_CHECK_DIR)/liberty
LAYOUT_CHECK = $(KLAYOUT_PYTHON) checks/views_layout.py --def $(FINAL_DEF) --bumps $(VIEW_BUMPS)
SDC_CHECK = env CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $(STA) checks/views_sdc.tcl
NETLIST_CHECK = env CHECK_DEF=$(FINAL_DEF) $(OPENROAD) checks/views_netlist.tcl
SPEF_CHECK = env CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $(STA) checks/views_spef.tcl

check-views: check-view-liberty check-view-layout check-view-sdc check-view-netlist check-view-spef
	@echo "views: every view read back, and the ss, tt and ff models agreed with the flat routed block port by port"

# Each corner's model against the flat block timed with that corner's cells and parasitics
VIEW_PARASITICS = $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
check-view-liberty: $(VIEW_FILES)
	$(LIBERTY_CHECK) --netlist $(VIEWS_DIR)/$(DESIGN).v --sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	  $(VIEW_PARASITICS) 2>&1 | tee $(VIEWS_WORK)/check_liberty.log

check-view-layout: $(VIEW_FILES)
	cmp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	$(LAYOUT_CHECK) --lef $(VIEWS_DIR)/$(DESIGN).lef --gds $(VIEWS_DIR)/$(DESIGN).gds 2>&1 | tee $(VIEWS_WORK)/check_layout.log

check-view-sdc: $(VIEW_FILES)
	for mode in $(VIEW_MODES); do \
	  CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc $(SDC_CHECK) 2>&1 | tee $(VIEWS_WORK)/check_sdc_$$mode.log \
	    | grep '^views_sdc:' || exit 1; \
	done

check-view-netlist: $(VIEW_FILES)
	for netlist in $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v; do \
	  CHECK_NETLIST=$$netlist $(NETLIST_CHECK) 2>&1 | tee $(VIEWS_WORK)/check_netlist_$$(basename $$netlist .v).log \
	    | grep '^views_netlist:' || exit 1; \
	done

check-view-spef: $(VIEW_FILES)
	for corner in $(VIEW_CORNERS); do \
	  CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef $(SPEF_CHECK) 2>&1 | tee $(VIEWS_WORK)/check_spef_$$corner.log \
	    | grep '^views_spef:' || exit 1; \
	done

# Each view check on its bad input, which must fail for the reason that the case states
VIEW_CASES = tests/cases/views

fault-views: fault-view-liberty fault-view-layout fault-view-gds fault-view-sdc-file fault-view-sdc-object fault-view-netlist \
  fault-view-spef
	@echo "views_liberty, views_layout, views_sdc, views_netlist and views_spef failed on their bad inputs, as they must"

.PHONY: fault-view-liberty fault-view-layout fault-view-gds fault-view-sdc-file fault-view-sdc-object fault-view-netlist fault-view-spef
# The Liberty check on a bad input, with the handed models and parasitics of every
# corner but the one named in models_but or parasitics_but
LIBERTY_FAULT = $(PYTHON) checks/views_liberty.py --sta '$(STA)' --jobs $(THREADS) --netlist $(VIEWS_DIR)/$(DESIGN).v \
  --sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc
models_but = $(foreach corner,$(filter-out $(1),$(VIEW_CORNERS)),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
parasitics_but = $(foreach corner,$(filter-out $(1),$(VIEW_CORNERS)),--spef $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)

fault-view-liberty: $(VIEW_FILES)
	$(call edited,$(VIEW_CASES)/liberty_no_hold.sed,$(VIEWS_DIR)/$(DESIGN)_ss.lib,$(CHECK_FAULTS)/liberty_no_hold.lib)
	$(call expect_failure,views_liberty_arcs,$(VIEW_CASES)/liberty_no_hold.sed,\
	  $(LIBERTY_FAULT) $(VIEW_PARASITICS) $(call models_but,ss) --work $(CHECK_FAULTS)/liberty_no_hold \
	  --lib ss=$(CHECK_FAULTS)/liberty_no_hold.lib)
	$(call edited,$(VIEW_CASES)/liberty_values_shifted.sed,$(VIEWS_DIR)/$(DESIGN)_ss.lib,$(CHECK_FAULTS)/liberty_values_shifted.lib)
	$(call expect_failure,views_liberty_timing,$(VIEW_CASES)/liberty_values_shifted.sed,\
	  $(LIBERTY_FAULT) $(VIEW_PARASITICS) $(call models_but,ss) --work $(CHECK_FAULTS)/liberty_values_shifted \
	  --lib ss=$(CHECK_FAULTS)/liberty_values_shifted.lib)
	$(call edited,$(VIEW_CASES)/liberty_typical_outputs_early.sed,$(VIEWS_DIR)/$(DESIGN)_tt.lib,$(CHECK_FAULTS)/liberty_tt.lib)
	$(call expect_failure,views_liberty_typical,$(VIEW_CASES)/liberty_typical_outputs_early.sed,\
	  $(LIBERTY_FAULT) $(VIEW_PARASITICS) $(call models_but,tt) --work $(CHECK_FAULTS)/liberty_typical_outputs_early \
	  --lib tt=$(CHECK_FAULTS)/liberty_tt.lib)
	$(call edited,$(VIEW_CASES)/liberty_fast_valid_late.sed,$(VIEWS_DIR)/$(DESIGN)_ff.lib,$(CHECK_FAULTS)/liberty_ff_valid.lib)
	$(call expect_failure,views_liberty_fast_output,$(VIEW_CASES)/liberty_fast_valid_late.sed,\
	  $(LIBERTY_FAULT) $(VIEW_PARASITICS) $(call models_but,ff) --work $(CHECK_FAULTS)/liberty_fast_valid_late \
	  --lib ff=$(CHECK_FAULTS)/liberty_ff_valid.lib)
	$(call edited,$(VIEW_CASES)/liberty_fast_frame_hold.sed,$(VIEWS_DIR)/$(DESIGN)_ff.lib,$(CHECK_FAULTS)/liberty_ff_frame.lib)
	$(call expect_failure,views_liberty_fast_input,$(VIEW_CASES)/liberty_fast_frame_hold.sed,\
	  $(LIBERTY_FAULT) $(VIEW_PARASITICS) $(call models_but,ff) --work $(CHECK_FAULTS)/liberty_fast_frame_hold \
	  --lib ff=$(CHECK_FAULTS)/liberty_ff_frame.lib)
	$(call expect_failure,views_liberty_parasitics_missing,$(VIEW_CASES)/liberty_fast_parasitics_missing.txt,\
	  $(LIBERTY_FAULT) $(call models_but,none) $(call parasitics_but,ff) \
	  --work $(CHECK_FAULTS)/liberty_fast_parasitics_missing)
	$(call edited,$(VIEW_CASES)/liberty_fast_parasitics_cut.sed,$(VIEWS_DIR)/$(DESIGN)_ff.spef,$(CHECK_FAULTS)/liberty_ff.spef)
	$(call expect_failure,views_liberty_parasitics_cut,$(VIEW_CASES)/liberty_fast_parasitics_cut.sed,\
	  $(LIBERTY_FAULT) $(call models_but,none) $(call parasitics_but,ff) \
	  --work $(CHECK_FAULTS)/liberty_fast_parasitics_cut --spef ff=$(CHECK_FAULTS)/liberty_ff.spef)

fault-view-layout: $(VIEW_FILES)
	$(call edited,$(VIEW_CASES)/lef_pin_moved.sed,$(VIEWS_DIR)/$(DESIGN).lef,$(CHECK_FAULTS)/lef_pin_moved.lef)
	$(call expect_failure,views_layout,$(VIEW_CASES)/lef_pin_moved.sed,\
	  $(LAYOUT_CHECK) --lef $(CHECK_FAULTS)/lef_pin_moved.lef --gds $(VIEWS_DIR)/$(DESIGN).gds)

# The case file names what it breaks; the bad input is the kit's cell library GDS
fault-view-gds: $(VIEW_FILES)
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,views_layout_gds,$(VIEW_CASES)/gds_other_layout.txt,\
	  $(LAYOUT_CHECK) --lef $(VIEWS_DIR)/$(DESIGN).lef --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds)

fault-view-sdc-file: $(VIEW_FILES)
	$(call edited,$(VIEW_CASES)/sdc_sources_file.sed,$(VIEWS_DIR)/$(DESIGN)_func.sdc,$(CHECK_FAULTS)/sdc_sources_file.sdc)
	$(call expect_failure,views_sdc_file,$(VIEW_CASES)/sdc_sources_file.sed,\
	  env CHECK_SDC=$(CHECK_FAULTS)/sdc_sources_file.sdc $(SDC_CHECK))

fault-view-sdc-object: $(VIEW_FILES)
	$(call edited,$(VIEW_CASES)/sdc_pin_renamed.sed,$(VIEWS_DIR)/$(DESIGN)_shift.sdc,$(CHECK_FAULTS)/sdc_pin_renamed.sdc)
	$(call expect_failure,views_sdc_object,$(VIEW_CASES)/sdc_pin_renamed.sed,\
	  env CHECK_SDC=$(CHECK_FAULTS)/sdc_pin_renamed.sdc $(SDC_CHECK))

fault-view-netlist: $(VIEW_FILES)
	$(call edited,$(VIEW_CASES)/netlist_supply_swapped.sed,$(VIEWS_DIR)/$(DESIGN)_pg.v,$(CHECK_FAULTS)/netlist_supply_swapped.v)
	$(call expect_failure,views_netlist,$(VIEW_CASES)/netlist_supply_swapped.sed,\
	  env CHECK_NETLIST=$(CHECK_FAULTS)/netlist_supply_swapped.v $(NETLIST_CHECK))

fault-view-spef: $(VIEW_FILES)
	$(call edited,$(VIEW_CASES)/spef_net_renamed.sed,$(VIEWS_DIR)/$(DESIGN)_ff.spef,$(CHECK_FAULTS)/spef_net_renamed.spef)
	$(call expect_failure,views_spef,$(VIEW_CASES)/spef_net_renamed.sed,\
	  env CHECK_SPEF=$(CHECK_FAULTS)/spef_net_renamed.spef $(SPEF_CHECK))
