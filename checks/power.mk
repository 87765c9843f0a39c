# Power by part and unit, load rates and their bad inputs

POWER_DIR ?= build/signoff/davangere_map/power
POWER_NETLIST ?= $(B)/final/final.v
POWER_MACRO_LIB ?= $(POWER_DIR)/macro0.lib
POWER_LIMITS ?= signoff/davangere_map.limits.toml
POWER_CELL_LIB ?= $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
POWER_GOAL_MW ?= 35.0
POWER_PARTS = $(PYTHON) checks/power_parts.py --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
  --macro-lib $(POWER_MACRO_LIB)

.PHONY: power-parts load-rates load-rate-runs fault-power-parts fault-load-rates
power-parts:
	$(POWER_PARTS) --power-dir $(POWER_DIR)

# Run the workload with counters bound into the RTL, then price each group
LOAD_RATE_DIR = $(B)/power/load_rates
LOAD_RATE_BENCH = tests/power/tb_load_rates.sv
LOAD_RATE_LOG = $(LOAD_RATE_DIR)/load_rates.log

$(LOAD_RATE_LOG): $(RTL_FILES) $(wildcard $(BENCH_INCLUDE)/*.sv $(BENCH_INCLUDE)/*.svh) $(LOAD_RATE_BENCH) \
    $(CHECK_MODELS) checks/cell_models.py tools/sim.mk
	@mkdir -p $(@D)
	$(PYTHON) checks/cell_models.py $(SIM_CELLS) --out $(@D)/cells.v --list $(@D)/cells.f
	{ echo +incdir+$(BENCH_INCLUDE); cat $(@D)/cells.f; \
	  printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(BENCH_TOP_FILE) $(LOAD_RATE_BENCH); } > $(@D)/files.f
	$(LOAD_RATE_SIM_CMD) $(@D)/files.f +test=workload +period_ns=0.916 > $@.out 2>&1 || \
	  { grep -E 'load_rates:|BENCH|rror' $@.out | head -20; echo "load-rates: the workload run failed"; exit 1; }
	grep -q '^BENCH PASS' $@.out || { tail -5 $@.out; echo "load-rates: no BENCH PASS"; exit 1; }
	mv $@.out $@

load-rates: $(LOAD_RATE_LOG)
	$(POWER_PARTS) --power-dir $(POWER_DIR) --rates $(LOAD_RATE_LOG) --cell-lib $(POWER_CELL_LIB) \
	  --goal-mw $(POWER_GOAL_MW)

# Run every run of the testbench with the counters bound in: in each one, a
# group whose gate would be shut must keep its value
LOAD_RATE_TESTS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
load-rate-runs: $(LOAD_RATE_LOG)
	@mkdir -p $(LOAD_RATE_DIR)/runs
	@status=0; for test in $(LOAD_RATE_TESTS); do \
	  log=$(LOAD_RATE_DIR)/runs/$$test.log; \
	  if $(LOAD_RATE_SIM_CMD) $(LOAD_RATE_DIR)/files.f +test=$$test > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "load-rate-runs: $$test: BENCH PASS, $$(grep -c '^load_rates' $$log) groups, no shut gate lost a value"; \
	  else \
	    grep -E 'load_rates:|^BENCH' $$log | head -5; echo "load-rate-runs: $$test: FAIL"; status=1; \
	  fi; \
	done; exit $$status

# Each case edits a copy of the report or of the bench, which must then fail
POWER_FAULT_DIR = $(CHECK_FAULTS)/power_parts
fault-power-parts:
	@mkdir -p $(POWER_FAULT_DIR)/unparsed_line/power $(POWER_FAULT_DIR)/total_raised/power
	$(call edited,tests/cases/power_parts/unparsed_line.sed,$(POWER_DIR)/instances.tsv,$(POWER_FAULT_DIR)/unparsed_line/power/instances.tsv)
	@cp $(POWER_DIR)/../report.json $(POWER_FAULT_DIR)/unparsed_line/report.json
	$(call expect_failure,power_parts_unparsed_line,tests/cases/power_parts/unparsed_line.sed,\
	  $(POWER_PARTS) --power-dir $(POWER_FAULT_DIR)/unparsed_line/power)
	$(call edited,tests/cases/power_parts/total_raised.sed,$(POWER_DIR)/../report.json,$(POWER_FAULT_DIR)/total_raised/report.json)
	@cp $(POWER_DIR)/instances.tsv $(POWER_FAULT_DIR)/total_raised/power/instances.tsv
	$(call expect_failure,power_parts_total_raised,tests/cases/power_parts/total_raised.sed,\
	  $(POWER_PARTS) --power-dir $(POWER_FAULT_DIR)/total_raised/power)
	@echo "power_parts failed on both bad inputs, as it must"

LOAD_RATE_FAULT_DIR = $(CHECK_FAULTS)/load_rates
fault-load-rates: $(LOAD_RATE_LOG)
	@mkdir -p $(LOAD_RATE_FAULT_DIR)
	$(call edited,tests/cases/load_rates/word_condition_narrowed.sed,$(LOAD_RATE_BENCH),$(LOAD_RATE_FAULT_DIR)/tb_load_rates.sv)
	@sed 's|$(LOAD_RATE_BENCH)$$|$(LOAD_RATE_FAULT_DIR)/tb_load_rates.sv|' $(LOAD_RATE_DIR)/files.f > $(LOAD_RATE_FAULT_DIR)/files.f
	$(call expect_failure,load_rates_word_condition_narrowed,tests/cases/load_rates/word_condition_narrowed.sed,\
	  $(LOAD_RATE_SIM_CMD) $(LOAD_RATE_FAULT_DIR)/files.f +test=workload +period_ns=0.916)
	@echo "the load-rate bench failed on its bad input, as it must"
