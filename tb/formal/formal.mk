# PATH INDEX PROOF
# The move engine reads dest_position only in the move states. The proof shows dest_index
# below nine there from any state after a reset, so the path's read of entry eight never
# sees index nine (see Mutant survivors, top survivor 14). It passes only on a PASS verdict.
FORMAL_DIR := $(BUILD)/formal
FORMAL_TIMEOUT ?= 1800
PATH_INDEX_INPUTS := tb/formal/path_index.sby tb/formal/path_index_check.sv $(RTL_PACKAGE) \
  $(wildcard rtl/top/engine_*.sv) rtl/top/move_engine.sv

# $(call prove,NAME,SBY) runs one proof in its own folder and keeps the log.
prove = mkdir -p $(FORMAL_DIR) && status=0 && \
  { timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$(1) $(2) > $(FORMAL_DIR)/$(1).log 2>&1 || status=$$?; } && \
  tail -n 1 $(FORMAL_DIR)/$(1).log

$(FORMAL_DIR)/path_index.passed: $(PATH_INDEX_INPUTS)
	@rm -f $@
	$(call prove,path_index,tb/formal/path_index.sby) && \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(FORMAL_DIR)/path_index.log | grep -q 'DONE (PASS'; then \
	    echo "path index proof: no PASS verdict, exit code $$status"; exit 1; \
	  fi
	@touch $@

prove-path-index: $(FORMAL_DIR)/path_index.passed

# Index one is held in the first move of every path, so a bounded run of the same proof
# must find a trace.
check-prove-path-index: $(PATH_INDEX_INPUTS) tests/cases/path_index_reachable.sby
	$(call prove,path_index_reachable,tests/cases/path_index_reachable.sby) && \
	  if [ $$status -eq 0 ] || ! tail -n 1 $(FORMAL_DIR)/path_index_reachable.log | grep -q 'DONE (FAIL'; then \
	    echo "tests/cases/path_index_reachable.sby did not fail with a trace, exit code $$status"; exit 1; \
	  fi

ALL_TARGETS += prove-path-index
CHECK_TARGETS += check-prove-path-index

# COMMAND GAP PROOF
# Every acceptance of the move engine follows two idle cycles without reset or acceptance,
# because the register file clears its busy flag only on done (see Mutant survivors, top
# survivor 110). The register file's clock gates are replaced by the clock itself, so its gated
# registers load in every cycle from free inputs, which only adds behaviour.
COMMAND_GAP_INPUTS := tb/formal/command_gap.sby tb/formal/command_gap_check.sv tb/formal/clock_pass.sv \
  $(RTL_PACKAGE) rtl/lib/sync_2ff.sv rtl/top/reg_file.sv $(wildcard rtl/top/engine_*.sv) rtl/top/move_engine.sv

$(FORMAL_DIR)/command_gap.passed: $(COMMAND_GAP_INPUTS)
	@rm -f $@
	$(call prove,command_gap,tb/formal/command_gap.sby) && \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(FORMAL_DIR)/command_gap.log | grep -q 'DONE (PASS'; then \
	    echo "command gap proof: no PASS verdict, exit code $$status"; exit 1; \
	  fi
	@touch $@

prove-command-gap: $(FORMAL_DIR)/command_gap.passed

# Three quiet cycles are not always there: the first acceptance after a reset can come two
# cycles after it, so a bounded run that asks for three must find a trace.
check-prove-command-gap: $(COMMAND_GAP_INPUTS) tests/cases/command_gap_tight.sby
	$(call prove,command_gap_tight,tests/cases/command_gap_tight.sby) && \
	  if [ $$status -eq 0 ] || ! tail -n 1 $(FORMAL_DIR)/command_gap_tight.log | grep -q 'DONE (FAIL'; then \
	    echo "tests/cases/command_gap_tight.sby did not fail with a trace, exit code $$status"; exit 1; \
	  fi

ALL_TARGETS += prove-command-gap
CHECK_TARGETS += check-prove-command-gap


clean::
	rm -rf $(FORMAL_DIR)

.PHONY: prove-path-index check-prove-path-index prove-command-gap check-prove-command-gap
