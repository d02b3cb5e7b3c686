# GATE-LEVEL RUNS
# The scan chains are shifted and the resets run from all X on the final netlist of each
# level, and the top bench's workload and insert runs are repeated on the top's, with the
# kit's cell models and the bench's SRAM models. The top reads the tile's netlist for its
# eight tiles.
GATE_DIR := $(BUILD)/gate
GATE_CELLS := $(GATE_DIR)/cells.v
KIT_CELL_MODELS = $(KIT_DIR)/verilog/stdcell
GATE_NETLIST_bank_tile ?= $(TILE_FLOW)/6_final.v
GATE_NETLIST_ecmp_classifier ?= $(TOP_FLOW)/6_final.v
GATE_CHAINS ?= $(TOP_FLOW)/scan_chains.txt
GATE_NETLISTS_bank_tile = $(GATE_NETLIST_bank_tile)
GATE_NETLISTS_ecmp_classifier = $(GATE_NETLIST_ecmp_classifier) $(GATE_NETLIST_bank_tile)
GATE_BENCH_INPUTS := tb/gate/macros.f $(shell cat tb/gate/macros.f) $(GATE_CELLS)

# CELL MODELS
# The kit has RVT models alone, so the L and SL cells are copies of them under their own
# names. Flops and latches get a 10 ps output delay, so that no flop or clock gate can
# take the new value of a flop whose clock arrives a few zero-delay buffers earlier.
GATE_CLOCK_TO_OUTPUT ?= 0.01

$(GATE_CELLS): tb/gate/cell_models.py $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_CELL_LEFS)
	@mkdir -p $(@D)
	python3 tb/gate/cell_models.py --kit $(KIT_CELL_MODELS) $(addprefix --lef ,$(KIT_CELL_LEFS)) --clock-to-output $(GATE_CLOCK_TO_OUTPUT) --out $@

# $(call gate_filelist,FILE,BENCH_LIST,NETLISTS) lists the SRAM models, the cells, the
# netlists and the bench.
gate_filelist = { cat tb/gate/macros.f; printf '%s\n' $(GATE_CELLS) $(3); cat $(2); } > $(1)

# SCAN SHIFT
# $(call scan_shift,NAME,LEVEL,TILE_NETLIST,TOP_NETLIST) derives the expected chains,
# shifts all four and judges them. It is one shell command, so that a check can expect it to fail.
scan_shift = python3 scripts/scan_shift.py expect --level $(2) --tile-netlist $(3) \
    $(if $(4),--top-netlist $(4) --chains $(GATE_CHAINS)) \
    --json $(GATE_DIR)/$(1).json --plusargs $(GATE_DIR)/$(1).plusargs | tee $(GATE_DIR)/$(1).txt && \
  $(call gate_filelist,$(GATE_DIR)/$(1).f,tb/gate/scan_shift.f,$(4) $(3)) && \
  status=0 && { $(call gate_simulate,$(GATE_DIR)/$(1).f,scan_shift_tb,$(GATE_DIR)/$(1).log,$(if $(4),GATE_TOP),$$(cat $(GATE_DIR)/$(1).plusargs)) || status=$$?; } && \
  python3 scripts/scan_shift.py verdict --json $(GATE_DIR)/$(1).json --log $(GATE_DIR)/$(1).log \
    --status $$status --summary $(GATE_DIR)/$(1).txt

SCAN_SHIFT_INPUTS = scripts/scan_shift.py tb/gate/scan_shift.f tb/gate/scan_shift_tb.sv $(GATE_BENCH_INPUTS)

$(GATE_DIR)/scan-shift-tile.passed: $(GATE_NETLISTS_bank_tile) $(SCAN_SHIFT_INPUTS)
	@rm -f $@
	$(call scan_shift,scan-shift-tile,bank_tile,$(GATE_NETLIST_bank_tile),)
	@touch $@

$(GATE_DIR)/scan-shift-top.passed: $(GATE_NETLISTS_ecmp_classifier) $(GATE_CHAINS) $(SCAN_SHIFT_INPUTS)
	@rm -f $@
	$(call scan_shift,scan-shift-top,ecmp_classifier,$(GATE_NETLIST_bank_tile),$(GATE_NETLIST_ecmp_classifier))
	@touch $@

scan-shift-tile: $(GATE_DIR)/scan-shift-tile.passed
scan-shift-top: $(GATE_DIR)/scan-shift-top.passed

# FOUR-STATE RESET RUNS
# $(call xcheck,NAME,LEVEL,NETLISTS) runs one level's reset bench and keeps its verdict
# lines. It passes only on exit 0 with a PASS verdict as the last line.
xcheck_bench_bank_tile := tile
xcheck_bench_ecmp_classifier := top

xcheck = $(call gate_filelist,$(GATE_DIR)/$(1).f,tb/gate/xcheck_$(xcheck_bench_$(2)).f,$(3)) && \
  status=0 && { $(call gate_simulate,$(GATE_DIR)/$(1).f,xcheck_$(xcheck_bench_$(2))_tb,$(GATE_DIR)/$(1).log) || status=$$?; } && \
  { grep '^xcheck:' $(GATE_DIR)/$(1).log > $(GATE_DIR)/$(1).txt || true; } && \
  last=$$(tail -n 1 $(GATE_DIR)/$(1).txt) && \
  if [ $$status -ne 0 ] || [ "$${last\#xcheck: PASS}" = "$$last" ]; then \
    case "$$last" in "xcheck: FAIL"*) ;; *) echo "xcheck: FAIL $(2): the run ended without a verdict, exit code $$status" >> $(GATE_DIR)/$(1).txt ;; esac; \
    cat $(GATE_DIR)/$(1).txt; false; \
  else \
    cat $(GATE_DIR)/$(1).txt; \
  fi

XCHECK_INPUTS = tb/gate/xcheck_pkg.sv tb/gate/xcheck_port.sv $(GATE_BENCH_INPUTS)

$(GATE_DIR)/xcheck-tile.passed: $(GATE_NETLISTS_bank_tile) tb/gate/xcheck_tile.f tb/gate/xcheck_tile_tb.sv $(XCHECK_INPUTS)
	@rm -f $@
	$(call xcheck,xcheck-tile,bank_tile,$(GATE_NETLISTS_bank_tile))
	@touch $@

$(GATE_DIR)/xcheck-top.passed: $(GATE_NETLISTS_ecmp_classifier) tb/gate/xcheck_top.f tb/gate/xcheck_top_tb.sv $(XCHECK_INPUTS)
	@rm -f $@
	$(call xcheck,xcheck-top,ecmp_classifier,$(GATE_NETLISTS_ecmp_classifier))
	@touch $@

xcheck-tile: $(GATE_DIR)/xcheck-tile.passed
xcheck-top: $(GATE_DIR)/xcheck-top.passed

# WORKLOAD AND INSERT RUNS
# The top bench's workload and insert runs on the top's final netlist with the tile's final
# netlist in all eight tiles. The bench preloads the table to 90% through the SRAM models
# and holds scan_en and scan_in at 0. The workload run has its full length: a window of
# 15,000 cycles of random searches and commands, then a sweep of every stored key.
GATE_WORKLOAD_RUNS := workload insert
GATE_WORKLOAD_LIST ?= tb/gate/workload.f
GATE_BENCH_PLUSARGS ?=
GATE_LOOKUPS_MIN := 2.0
GATE_LATENCY := 14
GATE_INSERT_LIMIT := 512

# 90% of the 2,048 entries
GATE_PRELOAD_MIN := 1843

gate_workload_judge = python3 tb/gate/gate_workload.py judge $(1) --lookups-min $(GATE_LOOKUPS_MIN) \
  --latency $(GATE_LATENCY) --insert-limit $(GATE_INSERT_LIMIT) --preload-min $(GATE_PRELOAD_MIN) --summary $(2)

# $(call gate_workload,NAME,TILE_NETLIST) runs both tests and judges them into NAME.txt. It
# is one shell command, so that a check can expect it to fail.
gate_workload = $(call gate_filelist,$(GATE_DIR)/$(1).f,$(GATE_WORKLOAD_LIST),$(GATE_NETLIST_ecmp_classifier) $(2)) && \
  runs="$(addprefix --netlist ,$(GATE_NETLIST_ecmp_classifier) $(2))" && \
  for run in $(GATE_WORKLOAD_RUNS); do \
    status=0; \
    $(call gate_simulate,$(GATE_DIR)/$(1).f,ecmp_classifier_tb,$(GATE_DIR)/$(1)-$$run.log,,+test=$$run $(GATE_BENCH_PLUSARGS)) || status=$$?; \
    runs="$$runs --run $$run $(GATE_DIR)/$(1)-$$run.log $$status"; \
  done && \
  $(call gate_workload_judge,$$runs,$(GATE_DIR)/$(1).txt)

GATE_WORKLOAD_INPUTS = tb/gate/gate_workload.py $(GATE_WORKLOAD_LIST) $(shell cat $(GATE_WORKLOAD_LIST)) $(GATE_BENCH_INPUTS)

$(GATE_DIR)/workload-top.passed: $(GATE_NETLISTS_ecmp_classifier) $(GATE_WORKLOAD_INPUTS)
	@rm -f $@
	$(call gate_workload,workload-top,$(GATE_NETLIST_bank_tile))
	@touch $@

gate-workload-top: $(GATE_DIR)/workload-top.passed

# BAD INPUTS
# Each chain list must be refused for the reason given after its name, and so must a chain
# list that does not exist. A tile netlist with one hop of chain SCAN_CUT_CHAIN cut must
# fail the shift on that chain alone. CI routes no level, so the cases take the tile
# after its clock tree, and the top's synthesized netlist where a top netlist is named.
# The chain list is refused before the top netlist is read.
SCAN_CHAIN_CASES := scan_chains_unparsed.txt:unparsed scan_chains_missing_chain.txt:lists \
  scan_chains_unknown_field.txt:unknown
SCAN_CUT_CHAIN := 2
GATE_CASES := $(GATE_DIR)/case
GATE_CASE_TILE_NETLIST ?= $(TILE_FLOW)/4_2_cts.v
GATE_CASE_TOP_NETLIST ?= $(SYNTH_DIR)/ecmp_classifier/synth.v

check-scan-shift: $(GATE_CASE_TILE_NETLIST) $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(GATE_CASES)
	rm -f $(GATE_DIR)/$@.txt
	for case in $(SCAN_CHAIN_CASES) missing:missing; do \
	  file=tests/cases/$${case%%:*}; word=$${case##*:}; \
	  [ $$word != missing ] || file=$(GATE_CASES)/no_chains.txt; \
	  if python3 scripts/scan_shift.py expect --level ecmp_classifier --tile-netlist $(GATE_CASE_TILE_NETLIST) \
	      --top-netlist $(GATE_CASE_TOP_NETLIST) --chains $$file --json $(GATE_CASES)/chains.json \
	      --plusargs $(GATE_CASES)/chains.plusargs > $(GATE_CASES)/chains.txt; then \
	    echo "$$file passed and must fail"; exit 1; \
	  fi; \
	  tail -n 1 $(GATE_CASES)/chains.txt | grep -q "FAIL.*$$word" || { echo "$$file failed for another reason:"; tail -n 1 $(GATE_CASES)/chains.txt; exit 1; }; \
	  echo "$$file: $$(tail -n 1 $(GATE_CASES)/chains.txt)" | tee -a $(GATE_DIR)/$@.txt; \
	done
	python3 scripts/scan_shift.py cut-hop --netlist $(GATE_CASE_TILE_NETLIST) --module bank_tile \
	  --chain $(SCAN_CUT_CHAIN) --out $(GATE_CASES)/cut_hop.v
	if { $(call scan_shift,case/scan-shift-cut,bank_tile,$(GATE_CASES)/cut_hop.v,); } > /dev/null; then \
	  echo "the netlist with a cut hop passed and must fail"; exit 1; \
	fi
	grep -q '^chain $(SCAN_CUT_CHAIN): .*: FAIL$$' $(GATE_CASES)/scan-shift-cut.txt && \
	  [ $$(grep -c '^chain [0-9]: .*: PASS$$' $(GATE_CASES)/scan-shift-cut.txt) -eq 3 ] || \
	  { echo "the netlist with a cut hop failed for another reason:"; cat $(GATE_CASES)/scan-shift-cut.txt; exit 1; }
	tail -n 1 $(GATE_CASES)/scan-shift-cut.txt | grep '^scan shift: FAIL bank_tile: chain $(SCAN_CUT_CHAIN): ' \
	  | sed 's/^/cut hop: /' >> $(GATE_DIR)/$@.txt
	echo "scan shift check: PASS, every chain list case refused and the cut hop failed on chain $(SCAN_CUT_CHAIN) alone" \
	  | tee -a $(GATE_DIR)/$@.txt

# The flop behind a checked tile output loses its data input, and the reset run must fail
# on that output alone.
XCHECK_OPEN_PORT := res1_out_hit

check-xcheck: $(GATE_CASE_TILE_NETLIST) tb/gate/xcheck_tile.f tb/gate/xcheck_tile_tb.sv $(XCHECK_INPUTS)
	@mkdir -p $(GATE_CASES)
	rm -f $(GATE_DIR)/$@.txt
	python3 scripts/scan_shift.py open-register --netlist $(GATE_CASE_TILE_NETLIST) --module bank_tile \
	  --port $(XCHECK_OPEN_PORT) --out $(GATE_CASES)/open_register.v
	if { $(call xcheck,case/xcheck-open,bank_tile,$(GATE_CASES)/open_register.v); } > /dev/null; then \
	  echo "the netlist with an open register passed and must fail"; exit 1; \
	fi
	grep -q ': FAIL $(XCHECK_OPEN_PORT) unknown in ' $(GATE_CASES)/xcheck-open.txt && \
	  [ $$(grep -c 'FAIL' $(GATE_CASES)/xcheck-open.txt) -eq 2 ] || \
	  { echo "the netlist with an open register failed for another reason:"; cat $(GATE_CASES)/xcheck-open.txt; exit 1; }
	grep ': FAIL $(XCHECK_OPEN_PORT) unknown in ' $(GATE_CASES)/xcheck-open.txt | sed 's/^/open register: /' > $(GATE_DIR)/$@.txt
	tail -n 1 $(GATE_CASES)/xcheck-open.txt | grep '^xcheck: FAIL bank_tile: 1 outputs unknown' | sed 's/^/open register: /' \
	  >> $(GATE_DIR)/$@.txt
	echo "xcheck check: PASS, the open register failed the reset run on $(XCHECK_OPEN_PORT) alone" | tee -a $(GATE_DIR)/$@.txt

# Both clean logs must pass. Each case file stands in for the log of one run, beside the
# other run's clean log and with the exit code given, and must be refused for the word
# given; so must a log that does not exist. A tile netlist with one result bit stuck at 0
# must fail both runs on bench errors.
GATE_WORKLOAD_CASES := \
  gate_workload_mismatch.txt:workload:1:errors \
  gate_workload_rate.txt:workload:0:lookups \
  gate_workload_no_figure.txt:workload:0:figure \
  gate_insert_latency.txt:insert:0:latency \
  gate_insert_slow.txt:insert:0:512 \
  gate_insert_unparsed.txt:insert:0:unparsed \
  gate_insert_clean.txt:insert:124:time-out \
  gate_insert_crash.txt:insert:139:crash \
  missing:workload:0:log
GATE_STUCK_OUTPUT := res0_out_group[0]

GATE_WORKLOAD_CLEAN_workload := tests/cases/gate_workload_clean.txt
GATE_WORKLOAD_CLEAN_insert := tests/cases/gate_insert_clean.txt
GATE_WORKLOAD_CLEAN_RUNS = $(foreach run,$(GATE_WORKLOAD_RUNS),--run $(run) $(GATE_WORKLOAD_CLEAN_$(run)) 0)

# CI routes no level, so the stuck output is tried on the top's synthesized netlist with the
# tile after its clock tree.
check-gate-workload: GATE_NETLIST_ecmp_classifier = $(GATE_CASE_TOP_NETLIST)
check-gate-workload: GATE_NETLIST_bank_tile = $(GATE_CASE_TILE_NETLIST)
check-gate-workload: $(GATE_CASE_TOP_NETLIST) $(GATE_CASE_TILE_NETLIST) $(GATE_WORKLOAD_INPUTS)
	@mkdir -p $(GATE_CASES)
	rm -f $(GATE_DIR)/$@.txt
	$(call gate_workload_judge,$(GATE_WORKLOAD_CLEAN_RUNS),$(GATE_CASES)/workload.txt) | tail -n 1 \
	  | sed 's/^/clean logs: /' | tee -a $(GATE_DIR)/$@.txt
	for case in $(GATE_WORKLOAD_CASES); do \
	  IFS=: read -r file run status word <<< "$$case"; \
	  log=tests/cases/$$file; [ $$file != missing ] || log=$(GATE_CASES)/no_workload.log; \
	  if [ $$run = workload ]; then \
	    runs="--run workload $$log $$status --run insert $(GATE_WORKLOAD_CLEAN_insert) 0"; \
	  else \
	    runs="--run workload $(GATE_WORKLOAD_CLEAN_workload) 0 --run insert $$log $$status"; \
	  fi; \
	  if $(call gate_workload_judge,$$runs,$(GATE_CASES)/workload.txt) > /dev/null; then \
	    echo "$$log as the $$run run with exit code $$status passed and must fail"; exit 1; \
	  fi; \
	  tail -n 1 $(GATE_CASES)/workload.txt | grep -q "FAIL.*$$word" || \
	    { echo "$$log failed for another reason:"; tail -n 1 $(GATE_CASES)/workload.txt; exit 1; }; \
	  echo "$$log: $$(tail -n 1 $(GATE_CASES)/workload.txt)" | tee -a $(GATE_DIR)/$@.txt; \
	done
	python3 tb/gate/gate_workload.py stuck-output --netlist $(GATE_NETLIST_bank_tile) --module bank_tile \
	  --port '$(GATE_STUCK_OUTPUT)' --value 0 --out $(GATE_CASES)/stuck_output.v
	if { $(call gate_workload,case/workload-stuck,$(GATE_CASES)/stuck_output.v); } > /dev/null; then \
	  echo "the netlist with a stuck output passed and must fail"; exit 1; \
	fi
	[ $$(grep -c '^problem: \(workload\|insert\): [0-9]* bench errors ' $(GATE_CASES)/workload-stuck.txt) -eq 2 ] || \
	  { echo "the netlist with a stuck output failed for another reason:"; cat $(GATE_CASES)/workload-stuck.txt; exit 1; }
	grep '^problem: .* bench errors ' $(GATE_CASES)/workload-stuck.txt | sed 's/^problem: /stuck output: /' >> $(GATE_DIR)/$@.txt
	echo "gate workload check: PASS, every bad log refused and $(GATE_STUCK_OUTPUT) stuck at 0 failed both runs" \
	  | tee -a $(GATE_DIR)/$@.txt

CHECK_TARGETS += check-scan-shift check-xcheck

clean::
	rm -rf $(GATE_DIR)

.PHONY: scan-shift-tile scan-shift-top xcheck-tile xcheck-top check-scan-shift check-xcheck gate-workload-top \
  check-gate-workload
CHECK_TARGETS += check-gate-workload
