# TOOL COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The layout stages, the views and the floorplan check run in the layout tool.
PNR ?= $(LAYPNR)
LAYOUT_HOOKS := tools/hooks.tcl

# Stage hashes hold the versions, so that a new release redoes the stage.
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>&1 | head -n 1)
EQUIV_TOOL_VERSION := $(shell $(EQCHECK) --version 2>&1 | head -n 1)

# SYNTHESIS
# $(call synthesize,LEVEL) writes the netlists, stages and reports of one level into the target's folder.
define synthesize
	$(GATESYN) tools/synth.tcl top=$(1) out=$(@D) threads=$(THREADS) \
	  rtl='$(SYNTH_RTL_$(1))' blackboxes='$(SYNTH_BLACKBOXES_$(1))' \
	  sdc=$(SYNTH_SDC_$(1)) sdc_dir=$(SDC_SOURCE_DIR) \
	  libs='$(KIT_SS_LIBS)' macro_libs='$(KIT_MACRO_LIBS) $(SYNTH_BLOCK_LIBS_$(1))' \
	  lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	  dont_use='$(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/flow_dont_use.txt' \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	grep -h -e '\[FLOW-04[0-2]\]' -e '\[PROOF-001\]' $(@D)/synth.log
	@if grep -h '\[SDC-002\]' $(@D)/synth.log | grep -v 'tools/synth.tcl'; then \
	  echo "synthesis did not run these lines of $(SYNTH_SDC_$(1))"; exit 1; \
	fi
endef

# EQUIVALENCE
# $(call prove_equal,LEVEL,NETLIST,HINTS,FOLDER) runs one job and passes on exit 0 alone.
prove_equal = python3 tools/equiv/equiv.py --top $(1) --netlist $(2) --work $(4) \
  --rtl $(SYNTH_RTL_$(1)) --libs $(KIT_SS_LIBS) --macro-libs $(KIT_MACRO_LIBS) $(SYNTH_BLOCK_LIBS_$(1)) \
  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) \
  $(addprefix --hold ,$(EQUIV_HOLD_$(1))) $(addprefix --drop-port ,$(EQUIV_DROP_PORTS_$(1))) \
  $(addprefix --reset ,$(EQUIV_RESET_$(1))) \
  $(if $(3),--hints $(3)) --threads $(THREADS) --wall $(EQUIV_WALL)

# VERSIONS
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(POPPY) --version
	@$(EQCHECK) --version

.PHONY: tool-versions
