# ECO CHECKS
# The project's own checks of the top, repeated on the ECO layout with the tile's 1.0
# netlist, parasitics and views. Most run the 1.0 target in a second make with the top's
# inputs and the report folder overridden, so that no 1.0 output is touched. The gate-level
# runs read the patched bench and model from the ECO copy.
ifdef ECO_FLOW

ECO_REPORTS_DIR := $(ECO_DIR)/reports
ECO_GATE := $(ECO_NAME)
ECO_POWER_DIR := $(ECO_DIR)/power

# STAND-ALONE CONSTRAINTS
# The flat runs take the top's clock arrivals from the ECO layout, since the new registers
# join the top's clock trees. The hand-off rules make them for the ECO source.
eco_handoff_sdc = $(call handoff_sdc,$(ECO_LEVEL)_eco,$(1),$(2))

# TIMING AND LAYOUT REPORTS
# The flat runs' rules are made before this file is read, so the second make gets the
# constraints' name as text to expand.
eco_report_overrides = REPORTS_DIR=$(ECO_REPORTS_DIR) \
  FLAT_TOP_NETLIST=$(ECO_FLOW)/6_final.v FLAT_TOP_SPEF=$(ECO_FLOW)/6_final.spef \
  'flat_sdc=$(value eco_handoff_sdc)' \
  LAYOUT_DATABASE_$(ECO_LEVEL)=$(ECO_FLOW)/6_final.odb LAYOUT_SPEF_$(ECO_LEVEL)=$(ECO_FLOW)/6_final.spef \
  $(if $(filter a1,$(ECO_NAME)),LAYOUT_PENDING_SUFFIX=_a1)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(eco_report_overrides)

layout-report-eco:
	$(MAKE) --no-print-directory layout-report-top $(eco_report_overrides)

# The report is named for the ECO, so that the 1.0 report of the top stays as it is.
cell-report-final-eco: $(ECO_FLOW)/6_final.def $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report LEVEL=$(ECO_LEVEL)_$(ECO_NAME) CELL_REPORT_INPUT=$(ECO_FLOW)/6_final.def

# HOLD CLASSES
# The ECO sweeps the hold buffers of the logic that it replaced, so the count is that of the
# 1.0 stages and the ECO's own hold repair less the buffers swept, given as one stage log.
ECO_HOLD_REPORT := $(ECO_REPORTS_DIR)/hold_classes_$(ECO_LEVEL)_$(ECO_NAME).txt
ECO_HOLD_LOGS = $(call hold_count_logs,$(ECO_LEVEL),6_final) $(ECO_FLOW)/5_2_route.log
ECO_HOLD_COUNT := $(ECO_REPORTS_DIR)/hold_count.log

# The edit of revision A1 sweeps no cell and writes no list.
ECO_SWEPT := $(if $(filter a1,$(ECO_NAME)),,$(ECO_FLOW)/eco_swept.txt)

$(ECO_HOLD_COUNT): $(ECO_HOLD_LOGS) $(ECO_SWEPT)
	@mkdir -p $(@D)
	inserted=$$(sed -n 's/^flow: \([0-9]*\) hold cells inserted by hold repair$$/\1/p' $(ECO_HOLD_LOGS) | awk '{ s += $$1 } END { print s }'); \
	swept=$$($(if $(ECO_SWEPT),grep -cE '^hold[0-9]+$$' $(ECO_SWEPT) || true,echo 0)); \
	{ echo "flow: $$(( inserted - swept )) hold cells inserted by hold repair"; \
	  echo "count: $$inserted inserted by hold repair in $(ECO_HOLD_LOGS), $$swept swept by the ECO"; } > $@
	cat $@

$(ECO_HOLD_REPORT): $(ECO_FLOW)/6_final.odb scripts/hold_classes.tcl $(REPORT_SCRIPT_INPUTS) \
  $(HOLD_SDC_$(ECO_LEVEL)) $(HOLD_VIEWS_$(ECO_LEVEL)) $(ECO_HOLD_COUNT)
	@mkdir -p $(@D)
	rm -f $@
	-$(call hold_classes,$(ECO_LEVEL),$<,$(HOLD_SDC_$(ECO_LEVEL)),$(ECO_HOLD_COUNT),$@,$(word \
	  1,$(HOLD_VIEWS_$(ECO_LEVEL))),$(word 2,$(HOLD_VIEWS_$(ECO_LEVEL)))) > $(@:.txt=.log) 2>&1
	$(call report_verdict,$@,$(@:.txt=.log))

hold-classes-eco: $(ECO_HOLD_REPORT)
	@tail -n 1 $< | grep -q ': PASS$$'

# SCAN
# The chain list is the ECO's own where its layout step writes one, else the 1.0 list.
# Every flop of the top outside the reset synchronizers must be a scan flop, because the
# shift can't see a register that no chain passes.
ECO_CHAINS ?= $(firstword $(wildcard $(ECO_FLOW)/scan_chains.txt) $(GATE_CHAINS))
SCAN_EXEMPT_PATTERN := reset.*_sync\.

scan_registers = python3 scripts/scan_shift.py plain-registers --netlist $(1) --module $(ECO_LEVEL) \
  --exempt '$(SCAN_EXEMPT_PATTERN)'

$(GATE_DIR)/$(ECO_GATE)/scan-shift-top.passed: GATE_CHAINS := $(ECO_CHAINS)
$(GATE_DIR)/$(ECO_GATE)/scan-shift-top.passed: $(ECO_FLOW)/6_final.v $(GATE_NETLIST_bank_tile) $(ECO_CHAINS) \
  $(SCAN_SHIFT_INPUTS)
	@rm -f $@
	@mkdir -p $(@D)
	$(call scan_registers,$<) > $(@D)/scan-registers.txt || { tail -n 1 $(@D)/scan-registers.txt; exit 1; }
	tail -n 1 $(@D)/scan-registers.txt
	$(call scan_shift,$(ECO_GATE)/scan-shift-top,$(ECO_LEVEL),$(GATE_NETLIST_bank_tile),$<)
	@touch $@

scan-shift-eco: $(GATE_DIR)/$(ECO_GATE)/scan-shift-top.passed

# A small netlist with one plain register outside the synchronizers must fail.
check-scan-registers: scripts/scan_shift.py tests/cases/scan_plain_register.v
	@mkdir -p $(GATE_CASES)
	if $(call scan_registers,tests/cases/scan_plain_register.v) > $(GATE_CASES)/scan-registers.txt; then \
	  echo "tests/cases/scan_plain_register.v passed and must fail"; exit 1; \
	fi
	tail -n 1 $(GATE_CASES)/scan-registers.txt | grep '^scan registers: FAIL .*: 1 plain registers .*timeout_count\[0\]'

# RESET RUN
$(GATE_DIR)/$(ECO_GATE)/xcheck-top.passed: $(ECO_FLOW)/6_final.v $(GATE_NETLIST_bank_tile) tb/gate/xcheck_top.f \
  tb/gate/xcheck_top_tb.sv $(XCHECK_INPUTS)
	@rm -f $@
	@mkdir -p $(@D)
	$(call xcheck,$(ECO_GATE)/xcheck-top,$(ECO_LEVEL),$< $(GATE_NETLIST_bank_tile))
	@touch $@

xcheck-eco: $(GATE_DIR)/$(ECO_GATE)/xcheck-top.passed

# WORKLOAD, INSERT AND STARVATION RUNS
# The bench's file list with the bench and model taken from the ECO copy.
ECO_WORKLOAD_LIST := $(GATE_DIR)/$(ECO_GATE)/workload.f
$(ECO_WORKLOAD_LIST): tb/gate/workload.f $(ECO_DIR)/patched
	@mkdir -p $(@D)
	sed -E 's#^(tb|model)/#$(ECO_SOURCE)/\1/#' $< > $@
	xargs ls < $@ > /dev/null

eco_gate_inputs = $(ECO_FLOW)/6_final.v $(GATE_NETLIST_bank_tile) $(ECO_WORKLOAD_LIST) $(GATE_BENCH_INPUTS) \
  tb/gate/gate_workload.py

$(GATE_DIR)/$(ECO_GATE)/workload-top.passed: GATE_WORKLOAD_LIST := $(ECO_WORKLOAD_LIST)
$(GATE_DIR)/$(ECO_GATE)/workload-top.passed: GATE_NETLIST_ecmp_classifier := $(ECO_FLOW)/6_final.v
$(GATE_DIR)/$(ECO_GATE)/workload-top.passed: $(eco_gate_inputs)
	@rm -f $@
	$(call gate_workload,$(ECO_GATE)/workload-top,$(GATE_NETLIST_bank_tile))
	@touch $@

gate-workload-eco: $(GATE_DIR)/$(ECO_GATE)/workload-top.passed

# The starvation phase of the bench's cycle run alone. The bench checks the outcome, steps
# and cycles of every command itself. The run must also show the first starved delete
# ended by the time-out with its one step sent and its slot write queued.
GATE_STARVE_PLUSARGS := +test=cycle +starvation_only
GATE_STARVE_LINE := ^command 1 key [0-9a-f]*: timed out, .*, 1 steps$$

# $(call starve_judge,LOG,STATUS,SUMMARY)
starve_judge = { \
  if [ ! -s $(1) ]; then echo "gate starvation: FAIL the log $(1) is missing"; \
  elif [ $(2) -ne 0 ]; then echo "gate starvation: FAIL exit code $(2), $$(grep -c 'ERROR\|FAIL' $(1) || true) error lines"; \
  elif ! grep -q '^BENCH PASS' $(1); then echo "gate starvation: FAIL no bench verdict in $(1)"; \
  elif ! grep -q '$(GATE_STARVE_LINE)' $(1); then echo "gate starvation: FAIL no delete ended by the time-out in $(1)"; \
  else echo "gate starvation: PASS $$(grep -m 1 '$(GATE_STARVE_LINE)' $(1))"; fi; } > $(3); \
  cat $(3); grep -q ': PASS ' $(3)

$(GATE_DIR)/$(ECO_GATE)/starve-top.passed: $(eco_gate_inputs)
	@rm -f $@
	$(call gate_filelist,$(@D)/starve-top.f,$(ECO_WORKLOAD_LIST),$(ECO_FLOW)/6_final.v $(GATE_NETLIST_bank_tile))
	status=0; \
	$(call gate_simulate,$(@D)/starve-top.f,ecmp_classifier_tb,$(@D)/starve-top.log,,$(GATE_STARVE_PLUSARGS)) || status=$$?; \
	$(call starve_judge,$(@D)/starve-top.log,$$status,$(@D)/starve-top.txt)
	@touch $@

gate-starve-eco: $(GATE_DIR)/$(ECO_GATE)/starve-top.passed

# A log whose delete ended normally, and one with a bench error, must be refused.
STARVE_CASES := gate_starve_not_timed_out.txt:0:time-out gate_starve_error.txt:1:exit.code

check-gate-starve:
	@mkdir -p $(GATE_CASES)
	$(call starve_judge,tests/cases/gate_starve_clean.txt,0,$(GATE_CASES)/starve.txt)
	for case in $(STARVE_CASES); do \
	  IFS=: read -r file status words <<< "$$case"; \
	  if { $(call starve_judge,tests/cases/$$file,$$status,$(GATE_CASES)/starve.txt); } > /dev/null; then \
	    echo "tests/cases/$$file passed and must fail"; exit 1; \
	  fi; \
	  grep -q "FAIL .*$$words" $(GATE_CASES)/starve.txt || { echo "tests/cases/$$file failed for another reason:"; \
	    cat $(GATE_CASES)/starve.txt; exit 1; }; \
	  echo "tests/cases/$$file: $$(cat $(GATE_CASES)/starve.txt)"; \
	done

# BUILT TABLE RUN
# The phases of the bench's cycle run on its built table alone: the update wait, the freed
# slot, the refill drain, the release firing and the drain after a stash delete. The bench
# checks every command itself. The run must also show both refill sweeps reaching the drain
# and the delete whose time-out fired in the stash release cycle.
GATE_BUILT_PLUSARGS := +test=cycle +built_table_only
GATE_BUILT_SWEEP := ^refill sweep: .*: 1$$
GATE_BUILT_RELEASE := ^release cycle: .*, limit [0-9]*$$
GATE_BUILT_STASH := ^stash delete sweep: .*: 1$$
ECO_GATE_NETLIST ?= $(ECO_FLOW)/6_final.v

# $(call built_judge,LOG,STATUS,SUMMARY)
built_judge = { \
  if [ ! -s $(1) ]; then echo "gate built table: FAIL the log $(1) is missing"; \
  elif [ $(2) -ne 0 ]; then echo "gate built table: FAIL exit code $(2), $$(grep -c 'ERROR\|FAIL' $(1) || true) error lines"; \
  elif ! grep -q '^BENCH PASS' $(1); then echo "gate built table: FAIL no bench verdict in $(1)"; \
  elif ! grep -q '$(GATE_BUILT_SWEEP)' $(1); then echo "gate built table: FAIL no refill sweep reached the drain in $(1)"; \
  elif ! grep -q '$(GATE_BUILT_RELEASE)' $(1); then echo "gate built table: FAIL no time-out in the release cycle in $(1)"; \
  elif ! grep -q '$(GATE_BUILT_STASH)' $(1); then echo "gate built table: FAIL no stash delete sweep reached the drain in $(1)"; \
  else echo "gate built table: PASS $$(grep -m 1 '$(GATE_BUILT_RELEASE)' $(1))"; fi; } > $(3); \
  cat $(3); grep -q ': PASS ' $(3)

$(GATE_DIR)/$(ECO_GATE)/built-top.passed: $(ECO_GATE_NETLIST) $(GATE_NETLIST_bank_tile) $(ECO_WORKLOAD_LIST) $(GATE_BENCH_INPUTS)
	@rm -f $@
	$(call gate_filelist,$(@D)/built-top.f,$(ECO_WORKLOAD_LIST),$(ECO_GATE_NETLIST) $(GATE_NETLIST_bank_tile))
	status=0; \
	$(call gate_simulate,$(@D)/built-top.f,ecmp_classifier_tb,$(@D)/built-top.log,,$(GATE_BUILT_PLUSARGS)) || status=$$?; \
	$(call built_judge,$(@D)/built-top.log,$$status,$(@D)/built-top.txt)
	@touch $@

gate-built-eco: $(GATE_DIR)/$(ECO_GATE)/built-top.passed

# A log without the release firing, one without the stash delete sweep, and one with a
# bench error must be refused.
BUILT_CASES := gate_built_no_release.txt:0:release.cycle gate_built_no_stash.txt:0:stash.delete \
  gate_built_error.txt:1:exit.code

check-gate-built:
	@mkdir -p $(GATE_CASES)
	$(call built_judge,tests/cases/gate_built_clean.txt,0,$(GATE_CASES)/built.txt)
	for case in $(BUILT_CASES); do \
	  IFS=: read -r file status words <<< "$$case"; \
	  if { $(call built_judge,tests/cases/$$file,$$status,$(GATE_CASES)/built.txt); } > /dev/null; then \
	    echo "tests/cases/$$file passed and must fail"; exit 1; \
	  fi; \
	  grep -q "FAIL .*$$words" $(GATE_CASES)/built.txt || { echo "tests/cases/$$file failed for another reason:"; \
	    cat $(GATE_CASES)/built.txt; exit 1; }; \
	  echo "tests/cases/$$file: $$(cat $(GATE_CASES)/built.txt)"; \
	done

# BAD RTL CASES OF THE BENCH
# Each patch under tests/cases/ cuts one branch of the patched RTL in a copy, and the bench's
# cycle run on its built table must then fail in the phase named after the patch's name. The
# phase is known by the error text that only it prints.
BENCH_CASES := t3_release_cut.patch:stash.release.cycle t3_stash_drain_cut.patch:stash.delete
BENCH_CASE_DIR := $(ECO_DIR)/cases
bench_case_list = sed "s|^build/eco/src/|$(BENCH_CASE_DIR)/$(1)/|" $(BENCH_CASE_DIR)/bench.f > $(BENCH_CASE_DIR)/$(1).f

$(BENCH_CASE_DIR)/bench.f: designs/$(ECO_LEVEL)_$(ECO_NAME).json $(ECO_DIR)/patched
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + design["bench"]["files"] + sys.argv[2:]))' $< $(sort $(wildcard tb/macros/*.sv)) > $@

check-bench-cases: $(BENCH_CASE_DIR)/bench.f
	for case in $(BENCH_CASES); do \
	  IFS=: read -r file words <<< "$$case"; name=$${file%.patch}; \
	  rm -rf $(BENCH_CASE_DIR)/$$name; mkdir -p $(BENCH_CASE_DIR)/$$name; \
	  cp -a $(ECO_SOURCE)/. $(BENCH_CASE_DIR)/$$name/; \
	  patch -d $(BENCH_CASE_DIR)/$$name -p1 --batch --forward --no-backup-if-mismatch -r - < tests/cases/$$file > /dev/null || \
	    { echo "tests/cases/$$file does not apply to $(ECO_SOURCE)"; exit 1; }; \
	  $(call bench_case_list,$$name); \
	  status=0; \
	  $(call rtl_simulate,$(BENCH_CASE_DIR)/$$name.f,ecmp_classifier_tb,$(BENCH_CASE_DIR)/$$name.log,+test=cycle +built_table_only,$(KIT_SEQ_MODELS)) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/$$name.log; then \
	    echo "tests/cases/$$file: the bench passed and must fail"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $(BENCH_CASE_DIR)/$$name.log && grep -q "^ERROR .*$$words" $(BENCH_CASE_DIR)/$$name.log || \
	    { echo "tests/cases/$$file failed for another reason, exit code $$status:"; \
	      grep -m 3 'ERROR\|error' $(BENCH_CASE_DIR)/$$name.log || tail -n 3 $(BENCH_CASE_DIR)/$$name.log; exit 1; }; \
	  echo "tests/cases/$$file: $$(grep -m 1 "^ERROR .*$$words" $(BENCH_CASE_DIR)/$$name.log)"; \
	done

# IR DROP
# The top's run is the ECO sign-off's, with the tile's 1.0 run.
ir-picture-eco:
	$(MAKE) --no-print-directory ir-picture POWER_DIR=$(ECO_POWER_DIR) IR_TOP_DEF=$(ECO_FLOW)/6_final.def \
	  IR_TOP_DIR=$(SIGNOFF_OUT)/$(ECO_LEVEL)_$(ECO_NAME)/ir

# PIN MAP
# The ECO top's abstract must give the pin map of release 1.0.
pin-map-eco: $(ECO_VIEWS)/$(ECO_LEVEL).lef
	$(MAKE) --no-print-directory pin-map PIN_MAP_LEF=$< DOC_BUILD_DIR=$(ECO_REPORTS_DIR)/doc

# INSERT TIME
# The 200-seed insert distribution on the patched RTL and bench. An insert that timed out
# at the reset limit would take over 1,024 cycles and fail the 512-cycle bound.
insert-distribution-eco: $(ECO_DIR)/patched
	$(MAKE) --no-print-directory insert-distribution INSERT_DESIGN=designs/$(ECO_LEVEL)_$(ECO_NAME).json INSERT_DIR=$(ECO_DIR)/insert

# HAND-OFF
# Release 1.1: the folders, the slack of the hand-off constraints against sign-off's and
# the reading of each folder alone.
handoff-eco:
	$(MAKE) --no-print-directory handoff check-handoff-sdc handoff-read HANDOFF_RELEASE=1.1

ECO_REPORTS := flat-timing-eco layout-report-eco cell-report-final-eco hold-classes-eco scan-shift-eco xcheck-eco \
  gate-workload-eco gate-starve-eco gate-built-eco ir-picture-eco pin-map-eco handoff-eco insert-distribution-eco \
  eco-equiv check-eco-equiv eco-equiv-synth check-eco-equiv-synth

CHECK_TARGETS += check-scan-registers check-gate-starve check-gate-built check-bench-cases

.PHONY: flat-timing-eco layout-report-eco cell-report-final-eco hold-classes-eco scan-shift-eco xcheck-eco \
  gate-workload-eco gate-starve-eco gate-built-eco ir-picture-eco pin-map-eco handoff-eco insert-distribution-eco \
  check-scan-registers check-gate-starve check-gate-built check-bench-cases

endif
