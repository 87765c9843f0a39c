# Clock gate assertion bench

GATING_DIR = $(B)/gating
GATING_BENCH = tests/gating/gate_checkers.sv tests/gating/tb_gating.sv
GATING_FILES = $(GATING_DIR)/files.f
GATING_RUN = tests/gating/run_gating.sh

# Every run of the testbench at the first clock's period
GATING_TESTS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
GATING_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Nine gates in each lane and two at the south port (specification, section Power)
GATING_GATES = 38

.PHONY: gating-bench fault-gating-bench
gating-bench: $(patsubst %,$(GATING_DIR)/runs/%.log,$(GATING_TESTS))
	@echo "gating-bench: $(words $(GATING_TESTS)) runs passed, every gate closed and checked in the workload run"

$(GATING_FILES): $(CHECK_MODELS) checks/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) checks/cell_models.py $(SIM_CELLS) --out $(@D)/cells.v --list $(@D)/cells.f
	{ echo +incdir+$(BENCH_INCLUDE); cat $(@D)/cells.f; \
	  printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(BENCH_TOP_FILE) $(GATING_BENCH); } > $@

$(GATING_DIR)/runs/%.log: $(GATING_FILES) $(RTL_FILES) $(wildcard $(BENCH_INCLUDE)/*.sv $(BENCH_INCLUDE)/*.svh) \
    $(GATING_BENCH) $(GATING_RUN) tools/sim.mk
	@mkdir -p $(@D)
	@$(GATING_RUN) '$(GATING_SIM_CMD)' $(GATING_FILES) $* $(GATING_PERIOD_NS) $(GATING_GATES) $@.out
	@mv $@.out $@

# Each case edits a copy of the RTL, and the run that it names (the workload
# run unless it names one) must then fail for the reason that the case states
GATING_CASES = $(wildcard tests/cases/gating/*.sed)
fault-gating-bench: $(patsubst tests/cases/gating/%.sed,$(GATING_DIR)/faults/%.log,$(GATING_CASES))
	@echo "the gating bench failed on each of $(words $(GATING_CASES)) faulty RTL copies, as it must"

$(GATING_DIR)/faults/%.log: tests/cases/gating/%.sed $(GATING_FILES) $(RTL_FILES) $(GATING_BENCH) $(GATING_RUN) \
    tools/sim.mk
	@mkdir -p $(@D)/$*/rtl
	@echo "=== gating $*: $$(sed -n '1s/^# //p' $<)"
	@changed=0; for file in $(RTL_FILES); do \
	  sed -f $< $$file > $(@D)/$*/$$file; cmp -s $$file $(@D)/$*/$$file || changed=1; \
	done; \
	if [ $$changed -eq 0 ]; then echo "$*: the edit changed nothing"; exit 1; fi
	@sed 's|^rtl/|$(@D)/$*/rtl/|' $(GATING_FILES) > $(@D)/$*/files.f
	@run=$$(sed -n 's/^# run: //p' $<); run=$${run:-workload}; \
	if $(GATING_RUN) '$(GATING_SIM_CMD)' $(@D)/$*/files.f $$run $(GATING_PERIOD_NS) $(GATING_GATES) \
	    $(@D)/$*/$$run.log > $@.out 2>&1; then \
	  cat $@.out; echo "$*: the bench passed a faulty RTL"; exit 1; fi
	@grep -m 1 -E "$$(sed -n 's/^# expect: //p' $<)" $@.out || \
	  { cat $@.out; echo "$*: the bench failed, but not for the expected reason"; exit 1; }
	@mv $@.out $@
