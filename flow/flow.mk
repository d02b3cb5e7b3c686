# LAYOUT FLOW
# Each stage reads the database of the one before and saves its own as .odb and .def,
# so a change reruns the flow from the first stage whose inputs changed.
FLOW_DIR := $(BUILD)/flow
TILE_FLOW := $(FLOW_DIR)/bank_tile
TOP_FLOW := $(FLOW_DIR)/ecmp_classifier
TILE_VIEWS := $(TILE_FLOW)/views
TILE_PLACED_VIEWS := $(TILE_FLOW)/placed_views
OPENROAD ?= openroad
FLOW_THREADS := 4

FLOW_NETLIST_bank_tile ?= $(SYNTH_DIR)/bank_tile/synth.v
FLOW_NETLIST_ecmp_classifier ?= $(SYNTH_DIR)/ecmp_classifier/synth.v
FLOW_SDC_bank_tile ?= $(call level_sdc,bank_tile)
FLOW_SDC_ecmp_classifier ?= $(call level_sdc,ecmp_classifier)
FLOW_BLOCK_FILES_ecmp_classifier = $(TILE_VIEWS)/bank_tile.lef $(TILE_VIEWS)/bank_tile_slow.lib $(TILE_VIEWS)/bank_tile_fast.lib

FLOW_STAGES := 1_floorplan 2_grid 3_scan 4_place
FLOW_SCRIPT_1_floorplan := floorplan
FLOW_SCRIPT_2_grid := grid
FLOW_SCRIPT_3_scan := scan
FLOW_SCRIPT_4_place := place
FLOW_PREVIOUS_2_grid := 1_floorplan
FLOW_PREVIOUS_3_scan := 2_grid
FLOW_PREVIOUS_4_place := 3_scan
FLOW_EXTRA_4_place := 4_place.v
FLOW_TIMED_STAGES := 4_place

flow_environment = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(FLOW_DIR)/$(1) CELLS_DIR=$(CELLS_DIR) \
  NETLIST=$(FLOW_NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) TILE_VIEWS=$(TILE_VIEWS) $(if $(GRADE),GRADE=$(GRADE)) \
  $(if $(BASE),BASE=$(BASE) SPARES=flow/spares.txt)

# $(call flow_run,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs one script of the flow at the pinned thread count.
# PNR is the layout command, set with the other tool commands.
define flow_run
	@test -n "$(PNR)" || { echo "PNR, the layout command, is not set"; exit 1; }
	@mkdir -p $(FLOW_DIR)/$(1)
	$(call flow_environment,$(1)) $(4) $(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/$(1)/$(2).tcl \
	  > $(FLOW_DIR)/$(1)/$(3).log 2>&1 || { tail -n 30 $(FLOW_DIR)/$(1)/$(3).log; exit 1; }
	@grep -h '^flow:' $(FLOW_DIR)/$(1)/$(3).log || true
endef

flow_common = flow/common.tcl flow/$(1)/settings.tcl $(if $(GRADE),$(wildcard flow/$(1)/grade$(GRADE_SUFFIX).tcl)) \
  $(if $(BASE),flow/spares.tcl flow/spares.txt $(wildcard flow/$(1)/base_$(BASE).tcl))
flow_stage_inputs = flow/$(1)/$(FLOW_SCRIPT_$(2)).tcl $(call flow_common,$(1)) $(CELLS_DIR)/dont_use.txt \
  $(if $(FLOW_PREVIOUS_$(2)),$(FLOW_DIR)/$(1)/$(FLOW_PREVIOUS_$(2)).odb,$(FLOW_NETLIST_$(1))) \
  $(FLOW_BLOCK_FILES_$(1)) $(if $(filter $(FLOW_TIMED_STAGES),$(2)),$(FLOW_SDC_$(1)))

# STAGES
# $(call flow_stage_rules,LEVEL,STAGE) gives a stage its input hash and its database.
define flow_stage_rules
$(FLOW_DIR)/$(1)/$(2).sha256: $(call flow_stage_inputs,$(1),$(2)) FORCE
	$$(call content_hash,$(call flow_stage_inputs,$(1),$(2)),$(KIT_DIR) $(FLOW_THREADS))

$(FLOW_DIR)/$(1)/$(2).odb $(FLOW_DIR)/$(1)/$(2).def $(addprefix $(FLOW_DIR)/$(1)/,$(FLOW_EXTRA_$(2)) $(FLOW_EXTRA_$(1)_$(2))) &: $(FLOW_DIR)/$(1)/$(2).sha256
	$$(call flow_run,$(1),$(FLOW_SCRIPT_$(2)),$(2))
endef

$(foreach level,bank_tile ecmp_classifier,$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rules,$(level),$(stage)))))

.NOTINTERMEDIATE: $(foreach level,bank_tile ecmp_classifier,$(foreach stage,$(FLOW_STAGES),$(FLOW_DIR)/$(level)/$(stage).odb \
  $(FLOW_DIR)/$(level)/$(stage).def) $(FLOW_DIR)/$(level)/4_place.v)

# TILE BACK END
# Scan stitching, clock tree, global and detailed routing, and the final checks and
# views of the tile. These stages time both corners, so they read the constraints too.
TILE_ROUTE_STAGES := 4_1_stitch 4_2_cts 5_1_global 5_2_route 6_final
FLOW_TIMED_STAGES += $(TILE_ROUTE_STAGES)
FLOW_SCRIPT_4_1_stitch := stitch
FLOW_SCRIPT_4_2_cts := cts
FLOW_SCRIPT_5_1_global := global
FLOW_SCRIPT_5_2_route := route
FLOW_SCRIPT_6_final := finish
FLOW_PREVIOUS_4_1_stitch := 4_place
FLOW_PREVIOUS_4_2_cts := 4_1_stitch
FLOW_PREVIOUS_5_1_global := 4_2_cts
FLOW_PREVIOUS_5_2_route := 5_1_global
FLOW_PREVIOUS_6_final := 5_2_route
FLOW_EXTRA_6_final := 6_final.v 6_final.spef 6_final_timing.rpt
FLOW_EXTRA_bank_tile_4_2_cts := 4_2_cts.v 4_2_cts.spef

$(foreach stage,$(TILE_ROUTE_STAGES),$(eval $(call flow_stage_rules,bank_tile,$(stage))))

.NOTINTERMEDIATE: $(foreach stage,$(TILE_ROUTE_STAGES),$(TILE_FLOW)/$(stage).odb $(TILE_FLOW)/$(stage).def) \
  $(TILE_FLOW)/6_final.v $(TILE_FLOW)/4_2_cts.v $(TILE_FLOW)/4_2_cts.spef

# TOP BACK END
# The same stages as the tile's. The stitch stage also writes the top's chain list.
FLOW_EXTRA_ecmp_classifier_4_1_stitch := 4_1_stitch.v scan_chains.txt

$(foreach stage,$(TILE_ROUTE_STAGES),$(eval $(call flow_stage_rules,ecmp_classifier,$(stage))))

.NOTINTERMEDIATE: $(foreach stage,$(TILE_ROUTE_STAGES),$(TOP_FLOW)/$(stage).odb $(TOP_FLOW)/$(stage).def) \
  $(TOP_FLOW)/6_final.v $(TOP_FLOW)/4_1_stitch.v

# GDS
# The routed DEF is streamed with the platform's layer map, and every standard cell
# takes its layout from the kit. The kit has no layout of the SRAMs, so they stay
# empty cells, which sign-off takes as black boxes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_CELL_GDS = $(foreach flavour,R L SL,$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_*.gds))
tile_gds_inputs = flow/gds_merge.py $(TILE_FLOW)/6_final.def $(KIT_DIR)/KLayout/asap7.lyt $(KIT_TECH_LEF) \
  $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_CELL_GDS)

$(TILE_FLOW)/6_final.gds: $(tile_gds_inputs)
	@test $(words $(KIT_CELL_GDS)) -eq 3 || { echo "cell layouts missing under $(KIT_DIR)/gds"; exit 1; }
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(TILE_FLOW)/6_final.def --top bank_tile --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)) $(addprefix --gds ,$(KIT_CELL_GDS)) \
	  --black-box 'fakeram*' --out $@ > $(TILE_FLOW)/gds.log 2>&1 || { cat $(TILE_FLOW)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(TILE_FLOW)/gds.log

top_gds_inputs = flow/gds_merge.py $(TOP_FLOW)/6_final.def $(KIT_DIR)/KLayout/asap7.lyt $(KIT_TECH_LEF) \
  $(KIT_CELL_LEFS) $(TILE_VIEWS)/bank_tile.lef $(KIT_CELL_GDS) $(TILE_FLOW)/6_final.gds

$(TOP_FLOW)/6_final.gds: $(top_gds_inputs)
	@test $(words $(KIT_CELL_GDS)) -eq 3 || { echo "cell layouts missing under $(KIT_DIR)/gds"; exit 1; }
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(TOP_FLOW)/6_final.def --top ecmp_classifier --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_VIEWS)/bank_tile.lef) \
	  $(addprefix --gds ,$(KIT_CELL_GDS) $(TILE_FLOW)/6_final.gds) --black-box 'fakeram*' --out $@ \
	  > $(TOP_FLOW)/gds.log 2>&1 || { cat $(TOP_FLOW)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(TOP_FLOW)/gds.log

# The merge must refuse a DEF whose cells it can't find a layout for. Any DEF of the tile
# from placement on holds L cells, and CI gives it the last one that it builds.
GDS_CASE_DEF ?= $(TILE_FLOW)/4_2_cts.def

check-gds-merge: $(GDS_CASE_DEF)
	@mkdir -p $(FLOW_DIR)/case
	if $(KLAYOUT_PYTHON) flow/gds_merge.py --def $(GDS_CASE_DEF) --top bank_tile --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)) \
	    --gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds --black-box 'fakeram*' \
	    --out $(FLOW_DIR)/case/no_layouts.gds > $(FLOW_DIR)/case/gds.txt 2>&1; then \
	  echo "the merge without the L and SL layouts passed and must fail"; exit 1; \
	fi
	grep '^FAIL: .* cells have no layout' $(FLOW_DIR)/case/gds.txt

# TILE VIEWS
# One session a corner, so that each view has its own corner's delays. The routed tile's
# views go to the top's flow and sign-off. CI routes no level, so the top's early check
# reads views of the tile after its clock tree.
# $(call tile_view_rules,FOLDER,STAGE,LOG)
define tile_view_rules
$(1)/bank_tile_slow.lib $(1)/bank_tile.lef &: $(TILE_FLOW)/$(2).odb $(TILE_FLOW)/$(2).spef flow/bank_tile/views.tcl \
  $(call flow_common,bank_tile) $(FLOW_SDC_bank_tile)
	$$(call flow_run,bank_tile,views,$(3)_slow,CORNER=SS VIEW_STAGE=$(2) VIEWS_DIR=$(1))

$(1)/bank_tile_typical.lib: $(TILE_FLOW)/$(2).odb $(TILE_FLOW)/$(2).spef flow/bank_tile/views.tcl \
  $(call flow_common,bank_tile) $(FLOW_SDC_bank_tile)
	$$(call flow_run,bank_tile,views,$(3)_typical,CORNER=TT VIEW_STAGE=$(2) VIEWS_DIR=$(1))

$(1)/bank_tile_fast.lib: $(TILE_FLOW)/$(2).odb $(TILE_FLOW)/$(2).spef flow/bank_tile/views.tcl \
  $(call flow_common,bank_tile) $(FLOW_SDC_bank_tile)
	$$(call flow_run,bank_tile,views,$(3)_fast,CORNER=FF VIEW_STAGE=$(2) VIEWS_DIR=$(1))
endef

$(eval $(call tile_view_rules,$(TILE_VIEWS),6_final,views))
$(eval $(call tile_view_rules,$(TILE_PLACED_VIEWS),4_2_cts,placed_views))

# TOP VIEWS
TOP_VIEWS := $(TOP_FLOW)/views
top_view_inputs = $(TOP_FLOW)/6_final.odb $(TOP_FLOW)/6_final.spef flow/ecmp_classifier/views.tcl \
  $(call flow_common,ecmp_classifier) $(FLOW_SDC_ecmp_classifier) $(TILE_VIEWS)/bank_tile.lef

$(TOP_VIEWS)/ecmp_classifier_slow.lib $(TOP_VIEWS)/ecmp_classifier.lef &: $(top_view_inputs) $(TILE_VIEWS)/bank_tile_slow.lib
	$(call flow_run,ecmp_classifier,views,views_slow,CORNER=SS)

$(TOP_VIEWS)/ecmp_classifier_typical.lib: $(top_view_inputs) $(TILE_VIEWS)/bank_tile_typical.lib
	$(call flow_run,ecmp_classifier,views,views_typical,CORNER=TT)

$(TOP_VIEWS)/ecmp_classifier_fast.lib: $(top_view_inputs) $(TILE_VIEWS)/bank_tile_fast.lib
	$(call flow_run,ecmp_classifier,views,views_fast,CORNER=FF)

# PICTURES
$(FLOW_DIR)/%/placed.png: $(FLOW_DIR)/%/4_place.odb flow/image.tcl
	PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(FLOW_DIR)/$* IMAGE_DEF=$(FLOW_DIR)/$*/4_place.def IMAGE_FILE=$(abspath $@) \
	  IMAGE_WIDTH=$(if $(filter bank_tile,$*),600,1000) IMAGE_DENSITY=$(if $(filter bank_tile,$*),0,1) \
	  $(if $(filter ecmp_classifier,$*),TILE_LEF=$(TILE_VIEWS)/bank_tile.lef) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/$*/image.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$*/image.log; exit 1; }
	test -s $@

$(FLOW_DIR)/%/routed.png: $(FLOW_DIR)/%/6_final.def flow/image.tcl
	PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(FLOW_DIR)/$* IMAGE_DEF=$< IMAGE_FILE=$(abspath $@) \
	  IMAGE_WIDTH=$(if $(filter bank_tile,$*),800,1200) IMAGE_DENSITY=0 \
	  $(if $(filter ecmp_classifier,$*),TILE_LEF=$(TILE_VIEWS)/bank_tile.lef) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/$*/routed_image.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/$*/routed_image.log; exit 1; }
	test -s $@

# FLOORPLAN CHECK
# $(call floorplan_check,LEVEL,DATABASE) holds a placed level to its floorplan and scan targets.
floorplan_check = PLATFORM_DIR=$(KIT_DIR) CHECK_LEVEL=$(1) CHECK_INPUT=$(2) TILE_VIEWS=$(TILE_VIEWS) $(PNR) -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

floorplan-check-tile: $(TILE_FLOW)/4_place.odb
	$(call floorplan_check,bank_tile,$<)

floorplan-check-top: $(TOP_FLOW)/4_place.odb
	$(call floorplan_check,ecmp_classifier,$<)

# The bad floorplan must fail, and for each of the faults that it holds.
FLOORPLAN_CASE := tests/cases/floorplan_bad_tile.def
FLOORPLAN_CASE_FAULTS := aspect utilization halo pin_side macro_orientation signal_layer supply_pins scan_flops scan_ports

floorplan-check-case:
	@mkdir -p $(FLOW_DIR)/case
	if $(call floorplan_check,bank_tile,$(FLOORPLAN_CASE)) > $(FLOW_DIR)/case/floorplan.txt 2>&1; then \
	  cat $(FLOW_DIR)/case/floorplan.txt; echo "$(FLOORPLAN_CASE) passed and must fail"; exit 1; \
	fi
	for fault in $(FLOORPLAN_CASE_FAULTS); do \
	  grep -q "^FAIL $$fault:" $(FLOW_DIR)/case/floorplan.txt || { echo "$(FLOORPLAN_CASE) did not fail on $$fault"; exit 1; }; \
	done
	grep '^FAIL\|^floorplan check' $(FLOW_DIR)/case/floorplan.txt

# EARLY SIGN-OFF
# The sign-off command judges each level's constraints in every mode and corner, the
# tile on its placed DEF with its taps and the top on its synthesized netlist, which CI
# does not place. The top reads the placed tile's views, so that paths into and out of
# the tiles are judged too. Its verdict can be no better than PARTIAL, and any other
# last line fails the target.
SIGNOFF ?= signoff
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version 2>&1 | head -n 1)
EARLY_CORES := 2
SIGNOFF_OUT := $(BUILD)/signoff
EARLY_DESIGN_bank_tile := designs/bank_tile$(GRADE_SUFFIX).json
EARLY_DESIGN_ecmp_classifier := $(if $(GRADE),designs/ecmp_classifier$(GRADE_SUFFIX).json,design.json)
EARLY_INPUT_bank_tile := $(TILE_FLOW)/4_place.def
EARLY_INPUT_ecmp_classifier := $(SYNTH_DIR)/ecmp_classifier/synth.v
EARLY_VIEWS_ecmp_classifier = $(addprefix $(TILE_PLACED_VIEWS)/,bank_tile.lef bank_tile_slow.lib \
  bank_tile_typical.lib bank_tile_fast.lib)
EARLY_DEFINES_ecmp_classifier = -D tile_views=$(TILE_PLACED_VIEWS)

early_inputs = $(EARLY_INPUT_$(1)) $(call level_config,$(1)) $(call level_limits,$(1)) \
  $(call level_sdc,$(1)) $(call level_sdc,$(1),shift) $(EARLY_DESIGN_$(1)) $(EARLY_VIEWS_$(1))

define early_rules
$(FLOW_DIR)/$(1)/early.sha256: $(call early_inputs,$(1)) FORCE
	$$(call content_hash,$(call early_inputs,$(1)),$(EARLY_DEFINES_$(1)) $(SIGNOFF_VERSION))

$(FLOW_DIR)/$(1)/early.passed: $(FLOW_DIR)/$(1)/early.sha256
	rm -f $$@
	$(SIGNOFF) run $(call level_config,$(1)) --early $(EARLY_INPUT_$(1)) $(EARLY_DEFINES_$(1)) --out $(SIGNOFF_OUT)/early_$(1) \
	  -j $(EARLY_CORES) | tee $(FLOW_DIR)/$(1)/early.log
	tail -n 1 $(FLOW_DIR)/$(1)/early.log | grep -q '^SIGNOFF PARTIAL '
	touch $$@
endef

$(foreach level,bank_tile ecmp_classifier,$(eval $(call early_rules,$(level))))

early-tile: $(TILE_FLOW)/early.passed
early-top: $(TOP_FLOW)/early.passed

# PLACED EQUIVALENCE
# The placed tile holds scan flops whose SI pins are still open. The job ties them to 0,
# holds scan_en at 0 and leaves the scan outputs out. It takes no hints, because they
# name the synthesized cells.
PLACED_EQUIV := $(TILE_FLOW)/equiv
placed_equiv_inputs = tools/equiv/equiv.py tools/equiv/job.yaml $(TILE_FLOW)/4_place.v $(SYNTH_RTL_bank_tile) \
  $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)
placed_equiv_options = $(EQUIV_CLOCKS_bank_tile) $(EQUIV_HOLD_bank_tile) $(EQUIV_DROP_PORTS_bank_tile) $(EQUIV_WALL) \
  $(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION)

$(PLACED_EQUIV)/inputs.sha256: $(placed_equiv_inputs) FORCE
	$(call content_hash,$(placed_equiv_inputs),$(placed_equiv_options))

$(PLACED_EQUIV)/passed: $(PLACED_EQUIV)/inputs.sha256
	rm -f $@
	$(call prove_equal,bank_tile,$(TILE_FLOW)/4_place.v,,$(@D)/job) --tie-open-scan-inputs
	touch $@

equiv-tile-placed: $(PLACED_EQUIV)/passed

# One XOR gate of the placed netlist becomes an XNOR gate, and the same job must find the
# difference rather than fail for another reason.
check-equiv-tile-placed: $(TILE_FLOW)/4_place.v
	mkdir -p $(PLACED_EQUIV)/mutant
	sed '0,/XOR2x2_ASAP7_75t_/s//XNOR2x2_ASAP7_75t_/' $< > $(PLACED_EQUIV)/mutant/4_place.v
	! cmp -s $< $(PLACED_EQUIV)/mutant/4_place.v
	$(call prove_equal,bank_tile,$(PLACED_EQUIV)/mutant/4_place.v,,$(PLACED_EQUIV)/mutant/job) \
	  --tie-open-scan-inputs --expect-unequal

# LEVEL TARGETS
flow-tile-floorplan: $(TILE_FLOW)/1_floorplan.odb
flow-tile-grid: $(TILE_FLOW)/2_grid.odb
flow-tile-scan: $(TILE_FLOW)/3_scan.odb
flow-tile-place: $(TILE_FLOW)/4_place.odb $(TILE_FLOW)/placed.png
flow-tile-cts: $(TILE_FLOW)/4_2_cts.odb
flow-tile-placed-views: $(addprefix $(TILE_PLACED_VIEWS)/,bank_tile.lef bank_tile_slow.lib bank_tile_typical.lib \
  bank_tile_fast.lib)
flow-tile-route: $(TILE_FLOW)/5_2_route.odb
flow-tile-final: $(TILE_FLOW)/6_final.odb $(TILE_FLOW)/6_final.gds $(TILE_FLOW)/routed.png
flow-tile-views: $(TILE_VIEWS)/bank_tile.lef $(TILE_VIEWS)/bank_tile_slow.lib $(TILE_VIEWS)/bank_tile_typical.lib \
  $(TILE_VIEWS)/bank_tile_fast.lib
flow-top-floorplan: $(TOP_FLOW)/1_floorplan.odb
flow-top-grid: $(TOP_FLOW)/2_grid.odb
flow-top-scan: $(TOP_FLOW)/3_scan.odb
flow-top-place: $(TOP_FLOW)/4_place.odb $(TOP_FLOW)/placed.png
flow-top-stitch: $(TOP_FLOW)/4_1_stitch.odb
flow-top-cts: $(TOP_FLOW)/4_2_cts.odb
flow-top-global: $(TOP_FLOW)/5_1_global.odb
flow-top-route: $(TOP_FLOW)/5_2_route.odb
flow-top-final: $(TOP_FLOW)/6_final.odb $(TOP_FLOW)/6_final.gds $(TOP_FLOW)/routed.png
flow-top-views: $(TOP_VIEWS)/ecmp_classifier.lef $(TOP_VIEWS)/ecmp_classifier_slow.lib \
  $(TOP_VIEWS)/ecmp_classifier_typical.lib $(TOP_VIEWS)/ecmp_classifier_fast.lib
flow-place: flow-tile-place flow-tile-views flow-top-place
floorplan-check: floorplan-check-tile floorplan-check-top

ALL_TARGETS += flow-place
CHECK_TARGETS += floorplan-check-case check-gds-merge check-equiv-tile-placed

clean::
	rm -rf $(FLOW_DIR)/bank_tile $(FLOW_DIR)/ecmp_classifier $(FLOW_DIR)/case $(SIGNOFF_OUT)/early_bank_tile \
	  $(SIGNOFF_OUT)/early_ecmp_classifier

.PHONY: flow-tile-floorplan flow-tile-grid flow-tile-scan flow-tile-place flow-tile-cts flow-tile-placed-views \
  flow-tile-route flow-tile-final flow-tile-views \
  flow-top-floorplan flow-top-grid flow-top-scan flow-top-place flow-place flow-top-stitch flow-top-cts \
  flow-top-global flow-top-route flow-top-final flow-top-views \
  floorplan-check floorplan-check-tile floorplan-check-top floorplan-check-case \
  early-tile early-top equiv-tile-placed check-equiv-tile-placed check-gds-merge
