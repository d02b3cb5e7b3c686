# REVISION A1
# The metal-only revision of the A0 top is made and checked by a make of its own with
# ECO_NAME=a1, which points the ECO folder at $(BUILD)/a1 and its layout step at the
# spare cells. The A0 base is built first, because A1 starts from its routed top.
ifneq ($(BASE),)
ifeq ($(ECO_NAME),a1)

# BIT PHASE ON THE NETLIST
# The bench's stash_high run on the final A1 netlist, with the A0 tile's.
A1_GATE_PLUSARGS := +test=stash_high

$(GATE_DIR)/$(ECO_GATE)/stash-high-top.passed: $(eco_gate_inputs)
	@rm -f $@
	$(call gate_filelist,$(@D)/stash-high-top.f,$(ECO_WORKLOAD_LIST),$(ECO_FLOW)/6_final.v $(GATE_NETLIST_bank_tile))
	status=0; \
	$(call gate_simulate,$(@D)/stash-high-top.f,ecmp_classifier_tb,$(@D)/stash-high-top.log,,$(A1_GATE_PLUSARGS) $(GATE_BENCH_PLUSARGS)) \
	  || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/stash-high-top.log; then \
	  echo "gate stash high: FAIL exit code $$status"; grep -m 3 '^ERROR' $(@D)/stash-high-top.log || tail -n 3 $(@D)/stash-high-top.log; \
	  exit 1; \
	fi
	grep -m 1 '^BENCH PASS' $(@D)/stash-high-top.log
	@touch $@

gate-stash-high-a1: $(GATE_DIR)/$(ECO_GATE)/stash-high-top.passed

# PATHS THROUGH THE SPARES
# The worst setup path at SS and hold path at FF through each used spare, on the A1 top
# with the A0 tile's views. A used list that names an unused spare must fail, since no
# timed path crosses it.
spare_paths = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(ECO_REPORTS_DIR) CORNER=$(1) REPORT=$(2) USED=$(3) \
  DATABASE=$(ECO_FLOW)/6_final.odb SPEF=$(ECO_FLOW)/6_final.spef SDC=$(FLOW_SDC_$(ECO_LEVEL)) \
  BLOCK_LEF=$(TILE_VIEWS)/bank_tile.lef BLOCK_LIB=$(TILE_VIEWS)/bank_tile_$(if $(filter FF,$(1)),fast,slow).lib \
  $(PNR) -no_init -threads $(REPORT_THREADS) -exit scripts/spare_paths.tcl
spare_paths_inputs = scripts/spare_paths.tcl $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/spares_used.txt \
  $(FLOW_SDC_$(ECO_LEVEL)) $(TILE_VIEWS)/bank_tile.lef $(TILE_VIEWS)/bank_tile_slow.lib $(TILE_VIEWS)/bank_tile_fast.lib

$(ECO_REPORTS_DIR)/spare_paths_%.txt: $(spare_paths_inputs)
	@mkdir -p $(@D)
	$(call spare_paths,$*,$@,$(ECO_FLOW)/spares_used.txt) > $(@:.txt=.log) 2>&1 || { tail -n 5 $(@:.txt=.log); exit 1; }
	tail -n 1 $@

spare-paths-a1: $(ECO_REPORTS_DIR)/spare_paths_SS.txt $(ECO_REPORTS_DIR)/spare_paths_FF.txt

check-spare-paths-a1: $(spare_paths_inputs)
	@mkdir -p $(ECO_REPORTS_DIR)/case
	{ cat $(ECO_FLOW)/spares_used.txt; echo spare_east_6_02_nand2x1; } > $(ECO_REPORTS_DIR)/case/spares_used.txt
	if $(call spare_paths,SS,$(ECO_REPORTS_DIR)/case/spare_paths.txt,$(ECO_REPORTS_DIR)/case/spares_used.txt) \
	    > $(ECO_REPORTS_DIR)/case/spare_paths.log 2>&1; then \
	  echo "a used list with an unused spare passed and must fail"; exit 1; \
	fi
	grep '^spare paths, SS corner: FAIL no timed max path through spare_east_6_02_nand2x1$$' $(ECO_REPORTS_DIR)/case/spare_paths.txt

# BAD MAPPING
# A mapping file whose tap names another driver must stop the stage before it edits.
A1_EDIT_CASE := $(ECO_DIR)/case/edit

check-spare-edit: $(eco_stage_inputs)
	@mkdir -p $(A1_EDIT_CASE)
	sed 's/^tap net6143 load_slew6243 Y$$/tap net6143 load_slew6244 Y/' $(ECO_SPARE_EDIT) > $(A1_EDIT_CASE)/edit.spares
	! cmp -s $(ECO_SPARE_EDIT) $(A1_EDIT_CASE)/edit.spares
	if $(eco_environment) STAGE_DIR=$(A1_EDIT_CASE) SPARE_EDIT=$(A1_EDIT_CASE)/edit.spares LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/$(ECO_LEVEL)/spare_eco.tcl > $(A1_EDIT_CASE)/stage.log 2>&1; then \
	  echo "a tap with the wrong driver passed and must fail"; exit 1; \
	fi
	grep 'net net6143 is not driven by load_slew6244/Y' $(A1_EDIT_CASE)/stage.log
	test ! -e $(A1_EDIT_CASE)/5_2_route.odb

# BAD COPY IN THE NEW LOGIC
# The read term's inverter takes the STATUS decode instead of the old read bit 12, so that
# every read of another register returns bit 12 at 1. The equivalence job of the routed
# netlist must find the difference. A wrong set term was not used, because a difference
# that shows only after ten stash inserts lies beyond the job's search.
A1_EQUIV_CASE := $(ECO_EQUIV)/read_term

check-a1-equiv-read-term: private SYNTH_RTL_$(ECO_LEVEL) = $(ECO_RTL)
check-a1-equiv-read-term: $(ECO_FLOW)/6_final.v $(ECO_SYNTH)/synth.v $(ECO_DIR)/patched
	$(call pair_registers,$<,$(A1_EQUIV_CASE)/paired.v)
	perl -pe 's/^( *INVx2_ASAP7_75t_L spare_east_6_16_invx2 \(\.A\()\\u_reg_file\._0262_ \)/$${1}\\u_reg_file._0160_ )/' \
	  $(A1_EQUIV_CASE)/paired.v > $(A1_EQUIV_CASE)/6_final.v
	test "$$(diff $(A1_EQUIV_CASE)/paired.v $(A1_EQUIV_CASE)/6_final.v | grep -c '^>')" = 1
	$(call prove_equal,$(ECO_LEVEL),$(A1_EQUIV_CASE)/6_final.v,$(ECO_SYNTH)/stages,$(A1_EQUIV_CASE)/job) \
	  --tie-open-scan-inputs --expect-unequal

# FLOORPLAN
# The check holds a placed level, before fill and the stitch stage's lockup latches. A1 has
# no placement of its own: the sign-off's frozen check holds its cells, outline and pins to
# the A0 top, so the A0 top's placed database is checked for it.
floorplan-check-a1: $(TOP_FLOW)/4_place.odb
	$(call floorplan_check,ecmp_classifier,$<)

# PICTURE OF THE CHANGE
# The metal and via shapes that A1 adds to or takes from the A0 top, over the cell
# outlines of the strip from the stash count to the register file's access registers.
$(ECO_REPORTS_DIR)/change.png: scripts/change_picture.py $(TOP_FLOW)/6_final.gds $(ECO_FLOW)/6_final.gds
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/change_picture.py $(TOP_FLOW)/6_final.gds $(ECO_FLOW)/6_final.gds --top $(ECO_LEVEL) \
	  --area 600 170 640 290 --width 400 --out $@

a1-change-picture: $(ECO_REPORTS_DIR)/change.png

# RUN
A1_REPORTS := flat-timing-eco layout-report-eco cell-report-final-eco hold-classes-eco scan-shift-eco xcheck-eco \
  gate-workload-eco gate-starve-eco gate-built-eco gate-stash-high-a1 ir-picture-eco pin-map-eco floorplan-check-a1 \
  eco-equiv check-eco-equiv check-a1-equiv-read-term eco-equiv-synth check-eco-equiv-synth spare-report-a1 mask-list spare-paths-a1 \
  check-spare-paths-a1 check-spare-edit handoff check-handoff-sdc handoff-read $(A1_CHECK_TARGETS)

a1-flow: eco eco-views eco-picture a1-change-picture

a1-signoff:
	$(MAKE) --no-print-directory a1-flow
	$(MAKE) --no-print-directory signoff-eco ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory $(A1_REPORTS)
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$(ECO_LEVEL)_a1.log

.PHONY: a1-change-picture check-spare-edit gate-stash-high-a1 check-a1-equiv-read-term spare-paths-a1 check-spare-paths-a1 floorplan-check-a1 a1-flow a1-signoff

else

a1-%:
	$(MAKE) --no-print-directory ECO_NAME=a1 a1-$*

endif
endif
