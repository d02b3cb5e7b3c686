# FLAT TIMING
# The top's final netlist is linked with the tile's, and each tile copy takes the tile's
# extracted parasitics at its instance path. One corner a session, so that no delay of
# one corner mixes with the other's. A run writes its report whatever its verdict, and
# the summary target fails on any FAIL.
REPORTS_DIR := $(BUILD)/reports
REPORT_THREADS := 4
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC_func := $(call level_sdc,ecmp_classifier)
FLAT_SDC_shift := $(call level_sdc,ecmp_classifier,shift)

# The port budgets count from the mean clock arrival at the top's own registers, as at
# sign-off, where the tiles are timed by their views. Flat, the sign-off constraints would
# take that mean over the tiles' registers too, so the runs read the hand-off constraints
# of each mode and corner, which hold the top's own arrivals as numbers.
flat_sdc = $(call handoff_sdc,ecmp_classifier,$(1),$(2))
FLAT_TILE_NETLIST := $(TILE_FLOW)/6_final.v
FLAT_TILE_SPEF := $(TILE_FLOW)/6_final.spef
FLAT_TOP_NETLIST ?= $(TOP_FLOW)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FLOW)/6_final.spef
TILE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,gen_tile[$(index)].u_tile)
REPORT_SCRIPT_INPUTS := flow/common.tcl $(SDC_SOURCE_DIR)/sdc.tcl

# $(call tile_spefs,INSTANCES,FILE) pairs each tile instance with a parasitics file.
tile_spefs = $(foreach instance,$(1),$(instance)=$(2))

# $(call flat_timing,DESIGN,NETLISTS,SPEF,INSTANCE_SPEFS,SDC,CORNER,MODE,REPORT)
flat_timing = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(REPORTS_DIR) DESIGN=$(1) NETLISTS='$(2)' SPEF='$(3)' \
  INSTANCE_SPEFS='$(4)' SDC=$(5) CORNER=$(6) MODE=$(7) REPORT=$(8) \
  $(PNR) -no_init -threads $(REPORT_THREADS) -exit scripts/flat_timing.tcl

# A verdict line must end the report, or the run itself broke.
define report_verdict
	@tail -n 1 $(1) | grep -q ': \(PASS\|FAIL\)' || { tail -n 20 $(2); echo "$(1) has no verdict"; exit 1; }
	@tail -n 1 $(1)
endef

flat_inputs = scripts/flat_timing.tcl $(REPORT_SCRIPT_INPUTS) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
  $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(call flat_sdc,$(1),$(2))

# A run is redone when the content of an input, or a path or option, changes.
define flat_rules
$(REPORTS_DIR)/flat_$(1)_$(2).sha256: $(call flat_inputs,$(1),$(2)) FORCE
	$$(call content_hash,$(call flat_inputs,$(1),$(2)),$(1) $(2) $(TILE_INSTANCES) $(KIT_DIR) $(PNR))

$(REPORTS_DIR)/flat_$(1)_$(2).txt: $(REPORTS_DIR)/flat_$(1)_$(2).sha256
	rm -f $$@
	-$(call flat_timing,ecmp_classifier,$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(call \
	  tile_spefs,$(TILE_INSTANCES),$(FLAT_TILE_SPEF)),$(call flat_sdc,$(1),$(2)),$(2),$(1),$$@) > $(REPORTS_DIR)/flat_$(1)_$(2).log 2>&1
	$(call report_verdict,$$@,$(REPORTS_DIR)/flat_$(1)_$(2).log)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(REPORTS_DIR)/flat_$(mode)_$(corner).txt))

# One row a run, from its summary and verdict lines. A run that stopped before its
# slack shows dashes.
$(REPORTS_DIR)/flat_timing.txt: $(FLAT_REPORTS)
	{ echo "Flat timing of ecmp_classifier: $(FLAT_TOP_NETLIST) with $(FLAT_TILE_NETLIST), parasitics $(FLAT_TOP_SPEF)"; \
	  echo "and $(FLAT_TILE_SPEF) at each of the eight tile copies. Times in ps."; echo; \
	  printf '%-6s %-6s %10s %12s %10s %12s %8s %8s  %s\n' mode corner 'setup WNS' 'setup TNS' 'hold WNS' 'hold TNS' \
	    'setup' 'hold' verdict; \
	  printf '%-6s %-6s %10s %12s %10s %12s %8s %8s\n' '' '' '' '' '' '' failing failing; \
	  for report in $^; do \
	    verdict=$$(tail -n 1 $$report | sed 's/.*: \(PASS\|FAIL\).*/\1/'); \
	    summary=$$(grep '^summary: ' $$report || true); \
	    if [ -n "$$summary" ]; then \
	      set -- $$summary; \
	      printf '%-6s %-6s %10s %12s %10s %12s %8s %8s  %s\n' $$2 $$3 $$4 $$5 $$6 $$7 $$8 $$9 $$verdict; \
	    else \
	      name=$$(basename $$report .txt); set -- $$(echo $$name | tr _ ' '); \
	      printf '%-6s %-6s %10s %12s %10s %12s %8s %8s  %s\n' $$2 $$3 - - - - - - $$verdict; \
	    fi; \
	  done; } > $@

.NOTPARALLEL: $(REPORTS_DIR)/flat_timing.txt

flat-timing: $(REPORTS_DIR)/flat_timing.txt
	@cat $<
	@for report in $(FLAT_REPORTS); do \
	  tail -n 1 $$report | grep -q ': PASS$$' || { echo "$$report: $$(tail -n 1 $$report)"; failed=1; }; \
	done; exit $${failed:-0}

# LAYOUT REPORTS
# Utilization, cell count and the clock tree of each level's final layout, one session
# a corner. The area section comes with the slow corner's run.
LAYOUT_CORNERS := SS TT FF
LAYOUT_SDC_bank_tile := $(call level_sdc,bank_tile)
LAYOUT_SDC_ecmp_classifier := $(call level_sdc,ecmp_classifier)
LAYOUT_DATABASE_bank_tile ?= $(TILE_FLOW)/6_final.odb
LAYOUT_DATABASE_ecmp_classifier ?= $(TOP_FLOW)/6_final.odb
LAYOUT_SPEF_bank_tile ?= $(TILE_FLOW)/6_final.spef
LAYOUT_SPEF_ecmp_classifier ?= $(TOP_FLOW)/6_final.spef
LAYOUT_BLOCK_LEF_ecmp_classifier := $(TILE_VIEWS)/bank_tile.lef
LAYOUT_BLOCK_LIB_ecmp_classifier_SS := $(TILE_VIEWS)/bank_tile_slow.lib
LAYOUT_BLOCK_LIB_ecmp_classifier_TT := $(TILE_VIEWS)/bank_tile_typical.lib
LAYOUT_BLOCK_LIB_ecmp_classifier_FF := $(TILE_VIEWS)/bank_tile_fast.lib

# $(call layout_report,LEVEL,DATABASE,SPEF,CORNER,REPORT,BLOCK_LEF,BLOCK_LIB)
layout_report = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(REPORTS_DIR) LEVEL=$(1) DATABASE=$(2) SPEF=$(3) \
  SDC=$(LAYOUT_SDC_$(1)) CORNER=$(4) WITH_AREA=$(if $(filter SS,$(4)),1,0) REPORT=$(5) BLOCK_LEF=$(6) BLOCK_LIB=$(7) \
  $(PNR) -no_init -threads $(REPORT_THREADS) -exit scripts/layout_report.tcl

layout_inputs = scripts/layout_report.tcl $(REPORT_SCRIPT_INPUTS) $(LAYOUT_DATABASE_$(1)) $(LAYOUT_SPEF_$(1)) \
  $(LAYOUT_SDC_$(1)) $(LAYOUT_BLOCK_LEF_$(1)) $(LAYOUT_BLOCK_LIB_$(1)_$(2))

define layout_rules
$(REPORTS_DIR)/layout_$(1)_$(2).sha256: $(call layout_inputs,$(1),$(2)) FORCE
	$$(call content_hash,$(call layout_inputs,$(1),$(2)),$(1) $(2) $(KIT_DIR) $(PNR))

$(REPORTS_DIR)/layout_$(1)_$(2).txt: $(REPORTS_DIR)/layout_$(1)_$(2).sha256
	rm -f $$@
	-$(call layout_report,$(1),$(LAYOUT_DATABASE_$(1)),$(LAYOUT_SPEF_$(1)),$(2),$$@,$(LAYOUT_BLOCK_LEF_$(1)),$(LAYOUT_BLOCK_LIB_$(1)_$(2))) \
	  > $(REPORTS_DIR)/layout_$(1)_$(2).log 2>&1
	$(call report_verdict,$$@,$(REPORTS_DIR)/layout_$(1)_$(2).log)
endef

$(foreach level,bank_tile ecmp_classifier,$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call layout_rules,$(level),$(corner)))))

$(foreach level,bank_tile ecmp_classifier,$(eval $(REPORTS_DIR)/layout_$(level).txt: \
  $(foreach corner,$(LAYOUT_CORNERS),$(REPORTS_DIR)/layout_$(level)_$(corner).txt) ; cat $$^ > $$@))

.NOTPARALLEL: $(REPORTS_DIR)/layout_bank_tile.txt $(REPORTS_DIR)/layout_ecmp_classifier.txt

# $(call layout_verdicts,LEVEL) fails on any corner's FAIL that no row of the pending list
# names. A row is keyed layout_report_LEVEL_ITEM, with the build's level suffix in LEVEL and the
# corner and bound in ITEM (layout_report_ecmp_classifier_a0_clk_core_port_spread_SS_31.1ps),
# and waives only that failure at that corner up to the bound. A row under which nothing fails
# fails too. The verdict is given every level of the project, because one level's name begins
# another's (ecmp_classifier and ecmp_classifier_a1) and a row belongs to the longest.
PENDING_FILE ?= signoff/pending
LAYOUT_PENDING_SUFFIX ?= $(LEVEL_SUFFIX)
LAYOUT_LEVELS := $(filter-out %.limits,$(basename $(notdir $(wildcard signoff/*.toml))))

define layout_verdicts
	@cat $(REPORTS_DIR)/layout_$(1).txt
	python3 scripts/layout_verdict.py --level $(1)$(LAYOUT_PENDING_SUFFIX) --levels $(LAYOUT_LEVELS) --pending $(PENDING_FILE) \
	  $(foreach corner,$(LAYOUT_CORNERS),--report $(corner)=$(REPORTS_DIR)/layout_$(1)_$(corner).txt)
endef

layout-report-tile: $(REPORTS_DIR)/layout_bank_tile.txt
	$(call layout_verdicts,bank_tile)

layout-report-top: $(REPORTS_DIR)/layout_ecmp_classifier.txt
	$(call layout_verdicts,ecmp_classifier)

# HOLD CLASSES
# The hold buffers of each level, sorted by the path that needed them, on the database
# of HOLD_STAGE (4_2_cts, 5_1_global, 5_2_route or 6_final). Their count is held to that
# of the hold repairs in the stage logs up to it.
HOLD_STAGE ?= 6_final
HOLD_SDC_bank_tile := $(call level_sdc,bank_tile)
HOLD_SDC_ecmp_classifier := $(call level_sdc,ecmp_classifier)
HOLD_VIEWS_ecmp_classifier = $(TILE_VIEWS)/bank_tile.lef $(TILE_VIEWS)/bank_tile_fast.lib
hold_count_logs = $(FLOW_DIR)/$(1)/4_2_cts.log $(if $(filter-out 4_2_cts,$(2)),$(FLOW_DIR)/$(1)/5_1_global.log)

# $(call hold_classes,LEVEL,DATABASE,SDC,COUNT_LOGS,REPORT,BLOCK_LEF,BLOCK_LIB)
hold_classes = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(REPORTS_DIR) LEVEL=$(1) DATABASE=$(2) SDC=$(3) COUNT_LOGS='$(4)' \
  REPORT=$(5) BLOCK_LEF=$(6) BLOCK_LIB=$(7) $(PNR) -no_init -threads $(REPORT_THREADS) -exit scripts/hold_classes.tcl

define hold_class_rules
$(REPORTS_DIR)/hold_classes_$(1)_$(2).txt: $(FLOW_DIR)/$(1)/$(2).odb scripts/hold_classes.tcl $(REPORT_SCRIPT_INPUTS) \
  $(HOLD_SDC_$(1)) $(HOLD_VIEWS_$(1))
	@mkdir -p $(REPORTS_DIR)
	rm -f $$@
	-$(call hold_classes,$(1),$(FLOW_DIR)/$(1)/$(2).odb,$(HOLD_SDC_$(1)),$(call hold_count_logs,$(1),$(2)),$$@,$(word \
	  1,$(HOLD_VIEWS_$(1))),$(word 2,$(HOLD_VIEWS_$(1)))) > $(REPORTS_DIR)/hold_classes_$(1)_$(2).log 2>&1
	$(call report_verdict,$$@,$(REPORTS_DIR)/hold_classes_$(1)_$(2).log)
endef

$(foreach level,bank_tile ecmp_classifier,$(eval $(call hold_class_rules,$(level),$(HOLD_STAGE))))

HOLD_REPORTS := $(foreach level,bank_tile ecmp_classifier,$(REPORTS_DIR)/hold_classes_$(level)_$(HOLD_STAGE).txt)

hold-classes: $(HOLD_REPORTS)
	@cat $^
	@for report in $^; do \
	  tail -n 1 $$report | grep -q ': PASS$$' || { echo "$$report: $$(tail -n 1 $$report)"; failed=1; }; \
	done; exit $${failed:-0}

# BAD INPUTS
# Each case must fail, and for the reason that its pattern names. CI routes neither
# level, so the cases take the tile after its clock tree, with placement parasitics, and
# the top's synthesized netlist without parasitics. The top's own nets then lack
# parasitics in every hierarchy case, which the patterns leave aside.
REPORT_CASE_DIR := $(REPORTS_DIR)/case
FLAT_CASE_TILE_NETLIST ?= $(TILE_FLOW)/4_2_cts.v
FLAT_CASE_TILE_SPEF ?= $(TILE_FLOW)/4_2_cts.spef
FLAT_CASE_NETLIST ?= $(SYNTH_DIR)/ecmp_classifier/synth.v
FLAT_CASE_SPEF ?=
FLAT_CASE_LEFT_OUT := gen_tile[3].u_tile
FLAT_CASE_RENAMED := gen_tile[5].u_tile
escape_brackets = $(subst [,\[,$(subst ],\],$(1)))

# $(call expect_failure,STEM,PATTERN,CASE,COMMAND), where COMMAND writes the report STEM.txt.
define expect_failure
	if $(4) > $(REPORT_CASE_DIR)/$(1).log 2>&1; then echo "$(3) passed and must fail"; exit 1; fi
	grep -q '$(2)' $(REPORT_CASE_DIR)/$(1).txt || \
	  { echo "$(3) failed for another reason:"; tail -n 3 $(REPORT_CASE_DIR)/$(1).txt; exit 1; }
	@echo "$(3): $$(grep -m 1 '$(2)' $(REPORT_CASE_DIR)/$(1).txt)"
endef

# $(call flat_case,DESIGN,NETLISTS,SPEF,INSTANCE_SPEFS,SDC,STEM) times the functional mode at SS.
flat_case = $(call flat_timing,$(1),$(2),$(3),$(4),$(5),SS,func,$(REPORT_CASE_DIR)/$(6).txt)

# Every tile copy but the named one with the tile's parasitics.
tile_spefs_but = $(call tile_spefs,$(filter-out $(1),$(TILE_INSTANCES)),$(FLAT_CASE_TILE_SPEF))

# The tile's input buffers get names that its netlist lacks, so that their output nets
# can't reach their loads.
FLAT_CASE_RENAMED_SPEF := $(REPORT_CASE_DIR)/flat_renamed.spef

check-flat-timing: $(FLAT_CASE_TILE_NETLIST) $(FLAT_CASE_TILE_SPEF) $(FLAT_CASE_NETLIST) $(FLAT_CASE_SPEF) scripts/flat_timing.tcl
	@mkdir -p $(REPORT_CASE_DIR)
	sed 's/-period 909 /-period 500 /' constraints/bank_tile.sdc > $(REPORT_CASE_DIR)/flat_short_period.sdc
	! cmp -s constraints/bank_tile.sdc $(REPORT_CASE_DIR)/flat_short_period.sdc
	$(call expect_failure,flat_short_period,^FAIL setup: worst slack -,the tile at a period of 500 ps,$(call \
	  flat_case,bank_tile,$(FLAT_CASE_TILE_NETLIST),$(FLAT_CASE_TILE_SPEF),,$(REPORT_CASE_DIR)/flat_short_period.sdc,flat_short_period))
	$(call expect_failure,flat_no_tile,^FAIL read: .* have no Liberty cell or module.*(bank_tile),the top without the tile netlist,$(call \
	  flat_case,ecmp_classifier,$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),,$(FLAT_SDC_func),flat_no_tile))
	$(call expect_failure,flat_left_out,^FAIL parasitics: [0-9]* drivers without parasitics in $(call \
	  escape_brackets,$(FLAT_CASE_LEFT_OUT)),the top with $(FLAT_CASE_LEFT_OUT) left without parasitics,$(call \
	  flat_case,ecmp_classifier,$(FLAT_CASE_TILE_NETLIST) $(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),$(call \
	  tile_spefs_but,$(FLAT_CASE_LEFT_OUT)),$(FLAT_SDC_func),flat_left_out))
	sed 's/^\(\*[0-9]* \)\(input[0-9]*\)$$/\1\2_renamed/' $(FLAT_CASE_TILE_SPEF) > $(FLAT_CASE_RENAMED_SPEF)
	! cmp -s $(FLAT_CASE_TILE_SPEF) $(FLAT_CASE_RENAMED_SPEF)
	$(call expect_failure,flat_renamed,^FAIL parasitics: [0-9]* nets inside $(call \
	  escape_brackets,$(FLAT_CASE_RENAMED)) do not reach all their loads,renamed input buffers at $(FLAT_CASE_RENAMED),$(call \
	  flat_case,ecmp_classifier,$(FLAT_CASE_TILE_NETLIST) $(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),$(call \
	  tile_spefs_but,$(FLAT_CASE_RENAMED)) $(FLAT_CASE_RENAMED)=$(FLAT_CASE_RENAMED_SPEF),$(FLAT_SDC_func),flat_renamed))

# $(call layout_case,DATABASE,SPEF,STEM) reports on the tile at SS.
layout_case = $(call layout_report,bank_tile,$(1),$(2),SS,$(REPORT_CASE_DIR)/$(3).txt)
LAYOUT_CASE_DATABASE ?= $(TILE_FLOW)/4_2_cts.odb
LAYOUT_CASE_SPEF ?= $(TILE_FLOW)/4_2_cts.spef

# The tile before its clock tree, read with the parasitics of the tile after it, must
# fail on the tree. The tile with its tree must fail without its parasitics file, with a
# file of one net, with a buffer added whose output reaches no load, and with a port
# register's clock made late.
LAYOUT_CASE_UNLOADED := $(REPORT_CASE_DIR)/layout_unloaded.odb
LAYOUT_CASE_LATE := $(REPORT_CASE_DIR)/layout_late.odb

check-layout-report: $(TILE_FLOW)/4_1_stitch.odb $(LAYOUT_CASE_DATABASE) $(LAYOUT_CASE_SPEF) scripts/layout_report.tcl \
  tests/cases/layout_unloaded_buffer.tcl tests/cases/layout_late_port_register.tcl
	@mkdir -p $(REPORT_CASE_DIR)
	$(call expect_failure,layout_no_tree,^FAIL clocks: clk_core has no clock tree,the tile before its clock tree,$(call \
	  layout_case,$(TILE_FLOW)/4_1_stitch.odb,$(LAYOUT_CASE_SPEF),layout_no_tree))
	rm -f $(REPORT_CASE_DIR)/layout_absent.spef
	$(call expect_failure,layout_no_spef,^FAIL read: parasitics .* is missing,the tile without its parasitics,$(call \
	  layout_case,$(LAYOUT_CASE_DATABASE),$(REPORT_CASE_DIR)/layout_absent.spef,layout_no_spef))
	$(call expect_failure,layout_one_net,^FAIL parasitics: [0-9]* driven nets lack parasitics,the tile with parasitics of one net,$(call \
	  layout_case,$(LAYOUT_CASE_DATABASE),tests/cases/layout_one_net.spef,layout_one_net))
	rm -f $(LAYOUT_CASE_UNLOADED)
	DATABASE=$(LAYOUT_CASE_DATABASE) OUTPUT=$(LAYOUT_CASE_UNLOADED) $(PNR) -no_init -threads $(REPORT_THREADS) -exit \
	  tests/cases/layout_unloaded_buffer.tcl > $(REPORT_CASE_DIR)/layout_unloaded_edit.log 2>&1 || \
	  { tail -n 20 $(REPORT_CASE_DIR)/layout_unloaded_edit.log; exit 1; }
	$(call expect_failure,layout_unloaded,^FAIL cells: 1 cells drive no load,the tile with a buffer that drives nothing,$(call \
	  layout_case,$(LAYOUT_CASE_UNLOADED),$(LAYOUT_CASE_SPEF),layout_unloaded))
	rm -f $(LAYOUT_CASE_LATE)
	DATABASE=$(LAYOUT_CASE_DATABASE) OUTPUT=$(LAYOUT_CASE_LATE) $(PNR) -no_init -threads $(REPORT_THREADS) -exit \
	  tests/cases/layout_late_port_register.tcl > $(REPORT_CASE_DIR)/layout_late_edit.log 2>&1 || \
	  { tail -n 20 $(REPORT_CASE_DIR)/layout_late_edit.log; exit 1; }
	$(call expect_failure,layout_late,^FAIL clocks: clk_core registers on paths to and from the ports of bank_tile lie,the tile with \
	  four buffers ahead of a port register's clock,$(call layout_case,$(LAYOUT_CASE_LATE),$(LAYOUT_CASE_SPEF),layout_late))

# Three runs on a small layout whose second hold buffer drives nothing, with a log that
# counts three: it must fail on the count and on the open buffer, and with the buffers
# renamed on finding none.
HOLD_CASE := tests/cases/hold_classes_open.def
hold_case = $(call hold_classes,bank_tile,$(1),tests/cases/hold_classes_open.sdc,tests/cases/hold_classes_count.txt,$(REPORT_CASE_DIR)/$(2).txt)

check-hold-classes: scripts/hold_classes.tcl $(HOLD_CASE)
	@mkdir -p $(REPORT_CASE_DIR)
	$(call expect_failure,hold_count,^FAIL count: 2 hold buffers found,$(HOLD_CASE),$(call \
	  hold_case,$(HOLD_CASE),hold_count))
	$(call expect_failure,hold_open,^FAIL classes: 1 of 2 hold buffers are not classed,$(HOLD_CASE),$(call \
	  hold_case,$(HOLD_CASE),hold_open))
	sed 's/\<hold\([0-9]\)/spare\1/g' $(HOLD_CASE) > $(REPORT_CASE_DIR)/hold_renamed.def
	! cmp -s $(HOLD_CASE) $(REPORT_CASE_DIR)/hold_renamed.def
	$(call expect_failure,hold_renamed,^FAIL count: no hold buffers found,$(HOLD_CASE) with its hold buffers renamed,$(call \
	  hold_case,$(REPORT_CASE_DIR)/hold_renamed.def,hold_renamed))

CHECK_TARGETS += check-flat-timing check-layout-report check-hold-classes

clean::
	rm -rf $(REPORTS_DIR)

.PHONY: flat-timing layout-report-tile layout-report-top check-flat-timing check-layout-report hold-classes \
  check-hold-classes

# A pending row under a level whose every corner passes must fail the verdict.
check-layout-pending: $(REPORTS_DIR)/layout_bank_tile.txt
	if $(MAKE) --no-print-directory layout-report-tile PENDING_FILE=tests/cases/pending_layout_tile$(LEVEL_SUFFIX).txt \
	    > $(REPORTS_DIR)/case_pending.txt 2>&1; then \
	  echo "the pending row of a passing layout report passed and must fail"; exit 1; \
	fi
	grep '^FAIL: layout_report_bank_tile$(LEVEL_SUFFIX)_clk_core_port_spread_.* stands in .*$(comma) but nothing that it names fails' $(REPORTS_DIR)/case_pending.txt

# Made-up corner reports against the real pending list: only the SS spread of the A1 top up
# to its bound passes, the plain top takes no row of A0 or A1, and every other failure, a row
# without a bound, a row that names the level alone, a row with a colon and a row that names
# no level fail.
comma := ,
VERDICT_CASES := tests/cases/layout_verdict
VERDICT_CASE_DIR := $(REPORTS_DIR)/verdict_cases
verdict_case = python3 scripts/layout_verdict.py --level $(if $(6),$(6),ecmp_classifier_a1) --levels $(LAYOUT_LEVELS) \
  --pending $(1) --report SS=$(VERDICT_CASES)/$(2) --report TT=$(VERDICT_CASES)/$(3) --report FF=$(VERDICT_CASES)/$(4) \
  > $(VERDICT_CASE_DIR)/$(5).txt 2>&1

define expect_verdict_failure
	if $(call verdict_case,$(1),$(2),$(3),$(4),$(5)); then echo "layout verdict case $(5) passed and must fail"; exit 1; fi
	grep -q '$(6)' $(VERDICT_CASE_DIR)/$(5).txt || \
	  { echo "layout verdict case $(5) failed for another reason:"; cat $(VERDICT_CASE_DIR)/$(5).txt; exit 1; }
	@echo "layout verdict case $(5): $$(grep -m 1 '$(6)' $(VERDICT_CASE_DIR)/$(5).txt)"
endef

check-layout-verdict: scripts/layout_verdict.py signoff/pending $(wildcard $(VERDICT_CASES)/*)
	@rm -rf $(VERDICT_CASE_DIR)
	@mkdir -p $(VERDICT_CASE_DIR)
	$(call verdict_case,signoff/pending,spread_SS.txt,clean_TT.txt,clean_FF.txt,spread) || \
	  { echo "the spread that the pending row names failed the verdict:"; cat $(VERDICT_CASE_DIR)/spread.txt; exit 1; }
	grep -q '^layout verdict of layout_report_ecmp_classifier_a1: OPEN$$' $(VERDICT_CASE_DIR)/spread.txt
	$(call verdict_case,signoff/pending,clean_SS.txt,clean_TT.txt,clean_FF.txt,plain_level,ecmp_classifier) || \
	  { echo "the plain top took a row of another level:"; cat $(VERDICT_CASE_DIR)/plain_level.txt; exit 1; }
	grep -q '^layout verdict of layout_report_ecmp_classifier: PASS$$' $(VERDICT_CASE_DIR)/plain_level.txt
	$(call expect_verdict_failure,signoff/pending,no_spef_SS.txt,no_parasitics_TT.txt,unloaded_FF.txt,unread,^FAIL: SS: FAIL read: parasitics)
	grep -q '^FAIL: TT: FAIL parasitics: 24 driven nets' $(VERDICT_CASE_DIR)/unread.txt
	grep -q '^FAIL: FF: FAIL cells: 3 cells drive no load' $(VERDICT_CASE_DIR)/unread.txt
	$(call expect_verdict_failure,signoff/pending,spread_over_SS.txt,clean_TT.txt,clean_FF.txt,over,^FAIL: SS: .* lie 31.5 ps)
	$(call expect_verdict_failure,signoff/pending,clean_SS.txt,spread_TT.txt,clean_FF.txt,other_corner,^FAIL: TT: .* lie 30.4 ps)
	$(call expect_verdict_failure,signoff/pending,spread_no_tree_SS.txt,clean_TT.txt,clean_FF.txt,second_failure,^FAIL: SS: FAIL clocks: clk_core has no clock tree)
	$(call expect_verdict_failure,signoff/pending,cut_SS.txt,clean_TT.txt,clean_FF.txt,cut,^FAIL: SS: report .* ends in an unparsed line)
	$(call expect_verdict_failure,signoff/pending,pass_with_failure_SS.txt,clean_TT.txt,clean_FF.txt,pass_over_failure,^FAIL: SS: report .* ends in PASS with 1 FAIL lines)
	$(call expect_verdict_failure,signoff/pending,absent_SS.txt,clean_TT.txt,clean_FF.txt,absent,^FAIL: SS: report .* can.t be read)
	$(call expect_verdict_failure,signoff/pending,clean_SS.txt,clean_TT.txt,clean_FF.txt,unused_row,stands in signoff/pending$(comma) but nothing)
	$(call expect_verdict_failure,$(VERDICT_CASES)/pending_level_alone.txt,spread_SS.txt,clean_TT.txt,clean_FF.txt,level_alone,names the level alone)
	$(call expect_verdict_failure,$(VERDICT_CASES)/pending_no_bound.txt,spread_SS.txt,clean_TT.txt,clean_FF.txt,no_bound,names no item that this verdict can match)
	$(call expect_verdict_failure,$(VERDICT_CASES)/pending_colon.txt,spread_SS.txt,clean_TT.txt,clean_FF.txt,colon,carries a colon)
	$(call expect_verdict_failure,$(VERDICT_CASES)/pending_no_level.txt,spread_SS.txt,clean_TT.txt,clean_FF.txt,no_level,names no level of the project)

CHECK_TARGETS += check-layout-verdict

.PHONY: check-layout-pending check-layout-verdict
