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


clean::
	rm -rf $(FORMAL_DIR)

.PHONY: prove-path-index check-prove-path-index
