# Formal proof of the lane buffer's read timing, which the SRAM clock gates
# rest on (specification, section Macro gates): k-induction with SymbiYosys

FORMAL_DIR = $(B)/formal
MACRO_READ_FILES = rtl/davangere_pkg.sv tests/formal/cell_stubs.sv rtl/clock_gate.sv rtl/sram_256x34.sv \
  rtl/lane_buffer.sv tests/formal/macro_read_property.sv
MACRO_READ_DEPTH = 6

# $(1): folder, $(2): files in reading order
define macro_read_job
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '[options]\nmode prove\ndepth $(MACRO_READ_DEPTH)\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_slang -D FORMAL %s --top lane_buffer\nprep -top lane_buffer\n\n[files]\n' "$(notdir $(2))"; \
	  for file in $(2); do realpath $$file; done; } > $(1)/macro_read.sby
	cd $(1) && sby -f macro_read.sby > sby.log 2>&1; status=$$?; tail -3 sby.log; \
	  grep -q 'successful proof by k-induction' sby.log && grep -q 'DONE (PASS, rc=0)' sby.log && test $$status -eq 0 || \
	  { echo "macro-read: FAIL, the lane buffer's read timing is not proved (log $(1)/sby.log)"; exit 1; }
	@echo "macro-read: PASS, every read of the macros' data follows an edge with ce_in high and no write"
endef

.PHONY: check-macro-read fault-macro-read
check-macro-read:
	$(call macro_read_job,$(FORMAL_DIR)/macro_read,$(MACRO_READ_FILES))

# The read register one cycle early must break the proof
MACRO_READ_CASE = tests/cases/macro_read/read_one_cycle_early.sed
fault-macro-read:
	@mkdir -p $(FORMAL_DIR)/fault/rtl
	$(call edited,$(MACRO_READ_CASE),rtl/lane_buffer.sv,$(FORMAL_DIR)/fault/rtl/lane_buffer.sv)
	$(call expect_failure,macro_read,$(MACRO_READ_CASE),\
	  $(MAKE) --no-print-directory check-macro-read FORMAL_DIR=$(FORMAL_DIR)/fault \
	    MACRO_READ_FILES='$(subst rtl/lane_buffer.sv,$(FORMAL_DIR)/fault/rtl/lane_buffer.sv,$(MACRO_READ_FILES))')
