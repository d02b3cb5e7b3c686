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
PROOF_TARGETS += prove-path-index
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
PROOF_TARGETS += prove-command-gap
CHECK_TARGETS += check-prove-command-gap

# $(call proved,NAME) and $(call refuted,NAME,CASE) read the verdict of a run of $(call prove).
proved = if [ $$status -ne 0 ] || ! tail -n 1 $(FORMAL_DIR)/$(1).log | grep -q 'DONE (PASS'; then \
    echo "$(1) proof: no PASS verdict, exit code $$status"; exit 1; \
  fi
refuted = if [ $$status -eq 0 ] || ! tail -n 1 $(FORMAL_DIR)/$(1).log | grep -q 'DONE (FAIL'; then \
    echo "$(2) did not fail with a trace, exit code $$status"; exit 1; \
  fi

TILE_COMMAND_INPUTS := $(RTL_PACKAGE) rtl/tile/tile_command_queue.sv rtl/tile/tile_command.sv \
  tb/formal/command_clock_gate.sv

# COMMAND SLOT PROOF
# In READ, CAPTURE and WRITE_BUCKET the command's slot equals the queue head's slot, so a
# command_slot that loads in every cycle holds the same value there (see Mutant survivors,
# seed 2, 92). The queue entries keep their clock gates, modelled as latches, so the proof
# runs with multiclock on.
COMMAND_SLOT_INPUTS := tb/formal/command_slot.sby tb/formal/command_slot_check.sv $(TILE_COMMAND_INPUTS)

$(FORMAL_DIR)/command_slot.passed: $(COMMAND_SLOT_INPUTS)
	@rm -f $@
	$(call prove,command_slot,tb/formal/command_slot.sby) && $(call proved,command_slot)
	@touch $@

prove-command-slot: $(FORMAL_DIR)/command_slot.passed

# With the clock itself in place of the gate, every entry loads in every cycle and the head
# changes under a running command.
check-prove-command-slot: $(COMMAND_SLOT_INPUTS) tb/formal/clock_pass.sv tests/cases/command_slot_ungated.sby
	$(call prove,command_slot_ungated,tests/cases/command_slot_ungated.sby) && \
	  $(call refuted,command_slot_ungated,tests/cases/command_slot_ungated.sby)

ALL_TARGETS += prove-command-slot
PROOF_TARGETS += prove-command-slot
CHECK_TARGETS += check-prove-command-slot

# QUEUE WRITE PROOF
# With at most two pushes after a slot write before its pop, no push into entry 2 meets a
# write in entry 3 that has not reached CAPTURE (see Mutant survivors, seed 2, 31).
QUEUE_WRITE_INPUTS := tb/formal/queue_write.sby tb/formal/queue_write_check.sv $(TILE_COMMAND_INPUTS)

$(FORMAL_DIR)/queue_write.passed: $(QUEUE_WRITE_INPUTS)
	@rm -f $@
	$(call prove,queue_write,tb/formal/queue_write.sby) && $(call proved,queue_write)
	@touch $@

prove-queue-write: $(FORMAL_DIR)/queue_write.passed

check-prove-queue-write: $(QUEUE_WRITE_INPUTS) tests/cases/queue_write_three.sby
	$(call prove,queue_write_three,tests/cases/queue_write_three.sby) && \
	  $(call refuted,queue_write_three,tests/cases/queue_write_three.sby)

ALL_TARGETS += prove-queue-write
PROOF_TARGETS += prove-queue-write
CHECK_TARGETS += check-prove-queue-write

# ANSWER ORDER PROOF
# The credits and the acknowledgement watch never take a command as answered before its
# own response, with the issue and the responses free apart from the tile's in-order answers.
ANSWER_ORDER_INPUTS := tb/formal/answer_order.sby tb/formal/answer_order_check.sv $(RTL_PACKAGE) \
  rtl/top/engine_credits.sv rtl/top/engine_watch.sv

$(FORMAL_DIR)/answer_order.passed: $(ANSWER_ORDER_INPUTS)
	@rm -f $@
	$(call prove,answer_order,tb/formal/answer_order.sby) && $(call proved,answer_order)
	@touch $@

prove-answer-order: $(FORMAL_DIR)/answer_order.passed

# The watch does hit at the command's own response, so a claim of no hit there must fail.
check-prove-answer-order: $(ANSWER_ORDER_INPUTS) tests/cases/answer_order_hit.sby
	$(call prove,answer_order_hit,tests/cases/answer_order_hit.sby) && \
	  $(call refuted,answer_order_hit,tests/cases/answer_order_hit.sby)

ALL_TARGETS += prove-answer-order
PROOF_TARGETS += prove-answer-order
CHECK_TARGETS += check-prove-answer-order

# ENGINE OPERATIONS PROOF
# Every command word that the move engine sends carries one of the six tile operations.
ENGINE_OPS_INPUTS := tb/formal/engine_ops.sby tb/formal/engine_ops_check.sv $(RTL_PACKAGE) \
  $(wildcard rtl/top/engine_*.sv) rtl/top/move_engine.sv

$(FORMAL_DIR)/engine_ops.passed: $(ENGINE_OPS_INPUTS)
	@rm -f $@
	$(call prove,engine_ops,tb/formal/engine_ops.sby) && $(call proved,engine_ops)
	@touch $@

prove-engine-ops: $(FORMAL_DIR)/engine_ops.passed

# A clear sends operation 5, so a bound of 4 must fail.
check-prove-engine-ops: $(ENGINE_OPS_INPUTS) tests/cases/engine_ops_no_clear.sby
	$(call prove,engine_ops_no_clear,tests/cases/engine_ops_no_clear.sby) && \
	  $(call refuted,engine_ops_no_clear,tests/cases/engine_ops_no_clear.sby)

ALL_TARGETS += prove-engine-ops
PROOF_TARGETS += prove-engine-ops
CHECK_TARGETS += check-prove-engine-ops

# RESPONSE PAIR PROOF
# Tiles 0 and 1 of a row, chained by their responses, with SRAM read data and free cycles
# free: tile 1 never has finished and response_busy high together (see Mutant survivors,
# top survivor 6).
RESPONSE_PAIR_INPUTS := tb/formal/response_pair.sby tb/formal/response_pair_check.sv \
  rtl/tile/tile_response.sv $(TILE_COMMAND_INPUTS)

$(FORMAL_DIR)/response_pair.passed: $(RESPONSE_PAIR_INPUTS)
	@rm -f $@
	$(call prove,response_pair,tb/formal/response_pair.sby) && $(call proved,response_pair)
	@touch $@

prove-response-pair: $(FORMAL_DIR)/response_pair.passed

# An unknown operation is answered in the cycle after its start, while the held response
# may still wait.
check-prove-response-pair: $(RESPONSE_PAIR_INPUTS) tests/cases/response_pair_unknown.sby
	$(call prove,response_pair_unknown,tests/cases/response_pair_unknown.sby) && \
	  $(call refuted,response_pair_unknown,tests/cases/response_pair_unknown.sby)

ALL_TARGETS += prove-response-pair
PROOF_TARGETS += prove-response-pair
CHECK_TARGETS += check-prove-response-pair

# WORK SAMPLE PROOF
# No SRAM write falls in a cycle that loads work, and counter_old takes only a counter that
# the load leaves alone or that is bypassed (see Mutant survivors, tile survivor 6). The work
# gate is replaced by the clock, because neither fact depends on the value of work.
WORK_SAMPLE_INPUTS := tb/formal/work_sample.sby tb/formal/work_sample_check.sv tb/formal/clock_pass.sv \
  $(RTL_PACKAGE) rtl/tile/tile_command.sv

$(FORMAL_DIR)/work_sample.passed: $(WORK_SAMPLE_INPUTS)
	@rm -f $@
	$(call prove,work_sample,tb/formal/work_sample.sby) && $(call proved,work_sample)
	@touch $@

prove-work-sample: $(FORMAL_DIR)/work_sample.passed

# Without the bypass, a repeated position is taken from work while COUNT_UPDATE rewrites it.
check-prove-work-sample: $(WORK_SAMPLE_INPUTS) tests/cases/work_sample_no_bypass.sby
	$(call prove,work_sample_no_bypass,tests/cases/work_sample_no_bypass.sby) && \
	  $(call refuted,work_sample_no_bypass,tests/cases/work_sample_no_bypass.sby)

ALL_TARGETS += prove-work-sample
PROOF_TARGETS += prove-work-sample
CHECK_TARGETS += check-prove-work-sample


clean::
	rm -rf $(FORMAL_DIR)

.PHONY: prove-path-index check-prove-path-index prove-command-gap check-prove-command-gap \
  prove-command-slot check-prove-command-slot prove-queue-write check-prove-queue-write \
  prove-answer-order check-prove-answer-order prove-engine-ops check-prove-engine-ops \
  prove-response-pair check-prove-response-pair prove-work-sample check-prove-work-sample
# SLOT WRITE PROOF
# Every slot write that the move engine sends holds a valid slot or all zeros, so every invalid
# slot of a cleared table is zero (see Mutant survivors, seed 2, 8).
SLOT_WRITE_INPUTS := tb/formal/slot_write.sby tb/formal/slot_write_check.sv $(RTL_PACKAGE) \
  $(wildcard rtl/top/engine_*.sv) rtl/top/move_engine.sv

$(FORMAL_DIR)/slot_write.passed: $(SLOT_WRITE_INPUTS)
	@rm -f $@
	$(call prove,slot_write,tb/formal/slot_write.sby) && $(call proved,slot_write)
	@touch $@

prove-slot-write: $(FORMAL_DIR)/slot_write.passed

# A delete writes zeros, so a claim that every slot write is valid must fail.
check-prove-slot-write: $(SLOT_WRITE_INPUTS) tests/cases/slot_write_no_delete.sby
	$(call prove,slot_write_no_delete,tests/cases/slot_write_no_delete.sby) && \
	  $(call refuted,slot_write_no_delete,tests/cases/slot_write_no_delete.sby)

ALL_TARGETS += prove-slot-write
PROOF_TARGETS += prove-slot-write
CHECK_TARGETS += check-prove-slot-write

# The bench's bucket SRAM model refuses a preload with an invalid slot that is not zero.
PRELOAD_CASE_DIR := $(BUILD)/cases/preload_invalid_slot

check-preload-invalid-slot: tb/mem_image_pkg.sv tb/macros/fakeram7_64x256.sv tests/cases/preload_invalid_slot_tb.sv
	@mkdir -p $(PRELOAD_CASE_DIR)
	printf '%s\n' $^ > $(PRELOAD_CASE_DIR)/case.f
	status=0; $(call rtl_simulate,$(PRELOAD_CASE_DIR)/case.f,preload_invalid_slot_tb,$(PRELOAD_CASE_DIR)/case.log,,) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "tests/cases/preload_invalid_slot_tb.sv passed and must fail"; exit 1; fi; \
	grep -q 'holds an invalid slot that is not zero' $(PRELOAD_CASE_DIR)/case.log || \
	  { echo "tests/cases/preload_invalid_slot_tb.sv failed for another reason, exit code $$status:"; tail -n 5 $(PRELOAD_CASE_DIR)/case.log; exit 1; }; \
	echo "tests/cases/preload_invalid_slot_tb.sv: $$(grep -m 1 'invalid slot that is not zero' $(PRELOAD_CASE_DIR)/case.log)"

CHECK_TARGETS += check-preload-invalid-slot

# RESET KEEP PROOF
# The whole top with the SRAMs' read data free: in the first cycles after a core reset no key
# is kept at a result merge and no result leaves, so a tile hit raised by a search port in
# those cycles is dropped (see Mutant survivors, seed 1, 100 and 106, seed 2, 109).
RESET_KEEP_INPUTS := tb/formal/reset_keep.sby tb/formal/reset_keep_check.sv tb/formal/clock_pass.sv \
  tb/formal/sram_free.sv $(RTL_PACKAGE) $(filter-out rtl/lib/clock_gate.sv,$(wildcard rtl/lib/*.sv)) \
  $(wildcard rtl/tile/*.sv rtl/top/*.sv)

$(FORMAL_DIR)/reset_keep.passed: $(RESET_KEEP_INPUTS)
	@rm -f $@
	$(call prove,reset_keep,tb/formal/reset_keep.sby) && $(call proved,reset_keep)
	@touch $@

prove-reset-keep: $(FORMAL_DIR)/reset_keep.passed

# With resets of 4 cycles and one more quiet cycle asked for, a bounded run finds a kept key.
check-prove-reset-keep: $(RESET_KEEP_INPUTS) tests/cases/reset_keep_late.sby
	$(call prove,reset_keep_late,tests/cases/reset_keep_late.sby) && \
	  $(call refuted,reset_keep_late,tests/cases/reset_keep_late.sby)

# The same proof on the patched sources of release 1.1, whose top file the patch changes. It
# needs the patched copy, which the layout part of CI also makes, so it runs in make signoff alone.
$(FORMAL_DIR)/reset_keep_eco.passed: $(RESET_KEEP_INPUTS) $(ECO_DIR)/patched
	@rm -f $@
	sed 's#^rtl/#$(ECO_SOURCE)/rtl/#' tb/formal/reset_keep.sby > $(FORMAL_DIR)/reset_keep_eco.sby
	$(call prove,reset_keep_eco,$(FORMAL_DIR)/reset_keep_eco.sby) && $(call proved,reset_keep_eco)
	@touch $@

prove-reset-keep-eco: $(FORMAL_DIR)/reset_keep_eco.passed

ALL_TARGETS += prove-reset-keep prove-reset-keep-eco
PROOF_TARGETS += prove-reset-keep
CHECK_TARGETS += check-prove-reset-keep

.PHONY: prove-slot-write check-prove-slot-write check-preload-invalid-slot prove-reset-keep check-prove-reset-keep prove-reset-keep-eco
