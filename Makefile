SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# SPEED GRADE
# GRADE=1200 builds the 1.2 GHz grade in a folder of its own, with its own constraints and
# sign-off configurations. Without it, the build is that of release 1.1.
GRADE ?=

# A0 BASE
# BASE=a0 builds the 1.2 GHz grade again with the spare cells of the flow, in build/a0,
# with the grade's sources, constraints, limits and flow settings and sign-off
# configurations of its own.
BASE ?=
ifneq ($(BASE),)
GRADE := 1200
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
LEVEL_SUFFIX := $(if $(BASE),_$(BASE),$(GRADE_SUFFIX))
BUILD := build$(if $(BASE),/$(BASE),$(if $(GRADE),/grade$(GRADE_SUFFIX)))
level_sdc = constraints/$(1)$(GRADE_SUFFIX)$(if $(filter shift,$(2)),_shift).sdc
level_config = signoff/$(1)$(LEVEL_SUFFIX).toml
level_limits = signoff/$(1)$(GRADE_SUFFIX).limits.toml
THREADS ?= 4
LEVELS := bank_tile ecmp_classifier

# KIT
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
MACROS := fakeram7_64x256 fakeram7_128x64 fakeram_256x128
LIBRARY_GROUPS := SEQ AO OA INVBUF SIMPLE
kit_ss_libs = $(foreach vt,$(1),$(foreach group,$(LIBRARY_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

VT_ORDER ?= LVT RVT SLVT
KIT_SS_LIBS = $(call kit_ss_libs,$(VT_ORDER))
KIT_ALL_SS_LIBS = $(call kit_ss_libs,RVT LVT SLVT)
KIT_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
KIT_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach flavour,R L SL,$(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef))
KIT_MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)

# STAGE HASHES
# A stage is redone when the content of its inputs or its options change, never for a date alone.
# $(call content_hash,FILES,OPTIONS) rewrites the target only when the hash differs.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE
.NOTINTERMEDIATE: $(BUILD)/synth/%/inputs.sha256 $(BUILD)/synth/%/synth.v

include tools/tools.mk

# CELL LIST
CELLS_DIR := $(BUILD)/cells
CELL_LISTS := $(addprefix $(CELLS_DIR)/,cells.tsv dont_use.txt approved.txt flow_dont_use.txt)
SLVT_LIMIT := 32
REPORT_MACROS := $(MACROS) bank_tile

$(CELLS_DIR)/inputs.sha256: FORCE
	$(call content_hash,scripts/cell_list.py $(KIT_ALL_SS_LIBS) $(KIT_CELL_LEFS),$(KIT_DIR))

$(CELL_LISTS) &: $(CELLS_DIR)/inputs.sha256
	python3 scripts/cell_list.py --platform $(KIT_DIR) --out $(CELLS_DIR)

cells: $(CELL_LISTS)

# LEVEL and CELL_REPORT_INPUT choose the level and the netlist or DEF to count.
LEVEL ?= bank_tile
CELL_REPORT_INPUT ?= $(BUILD)/synth/$(LEVEL)/synth_hier.v

cell-report: $(CELL_LISTS)
	python3 scripts/cell_report.py $(CELL_REPORT_INPUT) --cells $(CELLS_DIR)/cells.tsv --level $(LEVEL) \
	  --slvt-limit $(SLVT_LIMIT) $(addprefix --macro ,$(REPORT_MACROS)) \
	  $(if $(filter %.v,$(CELL_REPORT_INPUT)),--units) --out $(CELLS_DIR)/report_$(LEVEL).txt

# Each case must fail, with the word given after its name in the last line of the report.
CELL_REPORT_CASES := \
  banned_cell.v:banned \
  banned_in_submodule.v:banned \
  slvt_share.v:SLVT \
  unlisted_cell.v:approved \
  unparsed.v:read \
  no_cells.v:standard \
  short_components.def:COMPONENTS \
  banned_hold_buffer.def:banned

check-cell-report: $(CELL_LISTS)
	for case in $(CELL_REPORT_CASES); do \
	  file=tests/cases/$${case%%:*}; word=$${case##*:}; \
	  if python3 scripts/cell_report.py $$file --cells $(CELLS_DIR)/cells.tsv --level case \
	      --slvt-limit $(SLVT_LIMIT) --macro 'fakeram*' > $(CELLS_DIR)/case.txt; then \
	    echo "$$file passed and must fail"; exit 1; \
	  fi; \
	  tail -n 1 $(CELLS_DIR)/case.txt | grep -q "FAIL.*$$word" || { echo "$$file failed for another reason:"; tail -n 1 $(CELLS_DIR)/case.txt; exit 1; }; \
	  echo "$$file: $$(tail -n 1 $(CELLS_DIR)/case.txt)"; \
	done
	python3 scripts/cell_report.py tests/cases/clean.v --cells $(CELLS_DIR)/cells.tsv --level case \
	  --slvt-limit $(SLVT_LIMIT) --macro 'fakeram*' | tail -n 1

check-cell-list:
	if python3 scripts/cell_list.py --liberty tests/cases/no_drive_RVT_SS.lib --out $(CELLS_DIR)/case 2> $(CELLS_DIR)/case.txt; then \
	  echo "tests/cases/no_drive_RVT_SS.lib passed and must fail"; exit 1; \
	fi
	grep 'FAIL: no drive strength' $(CELLS_DIR)/case.txt

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
RTL_PACKAGE := rtl/ecmp_pkg.sv
RTL_LIB = $(sort $(wildcard rtl/lib/*.sv))
RTL_TILE = $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))
SDC_SOURCE_DIR ?= /opt/signoff

SYNTH_RTL_bank_tile = $(RTL_PACKAGE) $(RTL_LIB) $(RTL_TILE)
SYNTH_SDC_bank_tile ?= $(call level_sdc,bank_tile)

# The top sees the tile by its RTL ports until the tile's timing view is chosen (TILE_MODEL=liberty).
TILE_MODEL ?= rtl
TILE_LIB ?= $(BUILD)/flow/bank_tile/views/bank_tile_slow.lib
SYNTH_RTL_ecmp_classifier = $(RTL_PACKAGE) $(RTL_LIB) $(RTL_TOP) $(if $(filter rtl,$(TILE_MODEL)),rtl/tile/bank_tile.sv)
SYNTH_BLACKBOXES_ecmp_classifier = $(if $(filter rtl,$(TILE_MODEL)),bank_tile)
SYNTH_BLOCK_LIBS_ecmp_classifier = $(if $(filter liberty,$(TILE_MODEL)),$(TILE_LIB))
SYNTH_SDC_ecmp_classifier ?= $(call level_sdc,ecmp_classifier)

synth_inputs = tools/synth.tcl $(SYNTH_RTL_$(1)) $(SYNTH_SDC_$(1)) $(SYNTH_BLOCK_LIBS_$(1)) \
  $(KIT_SS_LIBS) $(KIT_MACRO_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
  $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/flow_dont_use.txt
synth_options = $(1) $(SYNTH_BLACKBOXES_$(1)) $(VT_ORDER) $(SDC_SOURCE_DIR) $(SYNTH_TOOL_VERSION)

$(SYNTH_DIR)/%/inputs.sha256: $(CELL_LISTS) FORCE
	@test $(words $(KIT_SS_LIBS)) -eq $(words $(foreach vt,$(VT_ORDER),$(LIBRARY_GROUPS))) || \
	  { echo "SS libraries missing under $(KIT_LIB_DIR) for $(VT_ORDER)"; exit 1; }
	$(call content_hash,$(call synth_inputs,$*),$(call synth_options,$*))

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	$(call synthesize,$*)

$(SYNTH_DIR)/%/cell_report.txt: $(SYNTH_DIR)/%/synth.v $(CELL_LISTS)
	python3 scripts/cell_report.py $(@D)/synth_hier.v --cells $(CELLS_DIR)/cells.tsv --level $* \
	  --slvt-limit $(SLVT_LIMIT) $(addprefix --macro ,$(REPORT_MACROS)) --units --out $@

synth-tile: $(SYNTH_DIR)/bank_tile/cell_report.txt
synth-top: $(SYNTH_DIR)/ecmp_classifier/cell_report.txt

# EQUIVALENCE
# EQUIV_NETLIST_bank_tile may name the placed netlist. Scan is held off and its outputs are not compared.
EQUIV_WALL ?= 3600
EQUIV_NETLIST_bank_tile ?= $(SYNTH_DIR)/bank_tile/synth.v
EQUIV_HINTS_bank_tile ?= $(if $(filter $(SYNTH_DIR)/bank_tile/synth.v,$(EQUIV_NETLIST_bank_tile)),$(SYNTH_DIR)/bank_tile/stages)
EQUIV_CLOCKS_bank_tile := clk_core
EQUIV_HOLD_bank_tile := scan_en=0
EQUIV_DROP_PORTS_bank_tile := scan_out

$(SYNTH_DIR)/bank_tile/equiv/inputs.sha256: $(EQUIV_NETLIST_bank_tile) FORCE
	$(call content_hash,tools/equiv/equiv.py tools/equiv/job.yaml $(EQUIV_NETLIST_bank_tile) $(SYNTH_RTL_bank_tile) \
	  $(KIT_SS_LIBS) $(KIT_MACRO_LIBS),$(EQUIV_HINTS_bank_tile) $(EQUIV_WALL) $(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION))

$(SYNTH_DIR)/bank_tile/equiv/passed: $(SYNTH_DIR)/bank_tile/equiv/inputs.sha256
	rm -f $@
	$(call prove_equal,bank_tile,$(EQUIV_NETLIST_bank_tile),$(EQUIV_HINTS_bank_tile),$(@D)/job)
	touch $@

equiv-tile: $(SYNTH_DIR)/bank_tile/equiv/passed

# A netlist with one gate changed must fail the same job.
check-equiv-tile: $(SYNTH_DIR)/bank_tile/synth.v
	mkdir -p $(SYNTH_DIR)/bank_tile/mutant
	sed '0,/XOR2x2_ASAP7_75t_/s//XNOR2x2_ASAP7_75t_/' $< > $(SYNTH_DIR)/bank_tile/mutant/synth.v
	! cmp -s $< $(SYNTH_DIR)/bank_tile/mutant/synth.v
	if $(call prove_equal,bank_tile,$(SYNTH_DIR)/bank_tile/mutant/synth.v,$(SYNTH_DIR)/bank_tile/stages,$(SYNTH_DIR)/bank_tile/mutant/job); then \
	  echo "the changed netlist passed and must fail"; exit 1; \
	fi

# FRAGMENTS
-include flow/flow.mk
-include $(filter-out tools/tools.mk flow/flow.mk eco/checks.mk grade/grade.mk eco/a1.mk,$(wildcard */*.mk tb/*/*.mk))

# The ECO checks, the speed grades and revision A1 reuse the rules of every fragment, so they are read last.
-include eco/checks.mk
-include grade/grade.mk
-include eco/a1.mk

# TOP TARGETS
ALL_TARGETS += cells synth-tile synth-top equiv-tile
CHECK_TARGETS += check-cell-list check-cell-report

all: $(ALL_TARGETS)
check: $(CHECK_TARGETS)

clean::
	rm -rf $(CELLS_DIR) $(addprefix $(SYNTH_DIR)/,$(LEVELS))

.PHONY: all check clean cells cell-report check-cell-report check-cell-list synth-tile synth-top equiv-tile check-equiv-tile
