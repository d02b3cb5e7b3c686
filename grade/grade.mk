# SPEED GRADES
# A grade is release 1.1 built afresh for a shorter clock: both levels from synthesis, with
# the grade's constraints, flow settings and sign-off configurations, in build/grade_NAME.
# Its top is synthesized from the patched copy of the sources, as the ECO top is, so the
# grade has the function of release 1.1. Release 1.1 itself is built without GRADE.
GRADES := 1200
GRADE_PERIOD_NS_1200 := 0.833

# PATH CLASSES
# Each level's setup endpoints at SS sorted by the logic that their worst path runs
# through, the tile alone, the top with the tile's slow view, and both flat with the
# top's stand-alone constraints of the same layout. Endpoints under PATH_CLASS_BOUND ps
# are counted: the failing ones for release 1.1, and the thin ones for a grade's own layout.
# $(call path_classes,LEVEL,REPORT,ENVIRONMENT)
path_classes = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(REPORTS_DIR) LEVEL=$(1) CORNER=SS REPORT=$(2) SLACK_BOUND=$(PATH_CLASS_BOUND) $(3) \
  $(PNR) -no_init -threads $(REPORT_THREADS) -exit scripts/path_classes.tcl > $(2:.txt=.log) 2>&1 || { tail -n 20 $(2:.txt=.log); exit 1; }

# $(call path_class_rules,NAME,TILE_STAGE,TOP_STAGE,TILE_SDC,TOP_SDC,FLAT_SDC)
define path_class_rules
$(REPORTS_DIR)/path_classes_$(1)_bank_tile.txt: scripts/path_classes.tcl $(2)/6_final.odb $(2)/6_final.spef $(4)
	@mkdir -p $$(@D)
	$$(call path_classes,bank_tile,$$@,DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef SDC=$(4))
	sed -n '1,/^summary/p' $$@

$(REPORTS_DIR)/path_classes_$(1)_ecmp_classifier.txt: scripts/path_classes.tcl $(3)/6_final.odb $(3)/6_final.spef $(5) \
  $(TILE_VIEWS)/bank_tile.lef $(TILE_VIEWS)/bank_tile_slow.lib
	@mkdir -p $$(@D)
	$$(call path_classes,ecmp_classifier,$$@,DATABASE=$(3)/6_final.odb SPEF=$(3)/6_final.spef SDC=$(5) \
	  BLOCK_LEF=$(TILE_VIEWS)/bank_tile.lef BLOCK_LIB=$(TILE_VIEWS)/bank_tile_slow.lib)
	sed -n '1,/^summary/p' $$@

$(REPORTS_DIR)/path_classes_$(1)_flat.txt: scripts/path_classes.tcl $(2)/6_final.v $(2)/6_final.spef $(3)/6_final.v \
  $(3)/6_final.spef $(6)
	@mkdir -p $$(@D)
	$$(call path_classes,ecmp_classifier,$$@,NETLISTS='$(2)/6_final.v $(3)/6_final.v' SPEF=$(3)/6_final.spef \
	  INSTANCE_SPEFS='$(call tile_spefs,$(TILE_INSTANCES),$(2)/6_final.spef)' SDC=$(6))
	sed -n '1,/^summary/p' $$@

path-classes-$(1): $(foreach part,bank_tile ecmp_classifier flat,$(REPORTS_DIR)/path_classes_$(1)_$(part).txt)
endef

ifdef GRADE

# BENCH CLOCK
# The top bench runs its core clock at the grade's period, as sign-off runs it.
GATE_BENCH_PLUSARGS := +period_ns=$(GRADE_PERIOD_NS_$(GRADE))
INSERT_PLUSARGS := +period_ns=$(GRADE_PERIOD_NS_$(GRADE))

# PATCHED SOURCES
# Both levels' sign-off runs the patched bench, which the grade's design files name.
# They are named from the grade's own copy, also where a revision's make points the ECO
# folder elsewhere, so that the grade's synthesis never reads another copy.
GRADE_SOURCE := $(BUILD)/eco/src
grade_listing = $(sort $(shell cd $(GRADE_SOURCE) 2>/dev/null && ls $(1)))
SYNTH_RTL_ecmp_classifier = $(addprefix $(GRADE_SOURCE)/,$(RTL_PACKAGE) $(call grade_listing,rtl/lib/*.sv) \
  $(call grade_listing,rtl/top/*.sv) $(if $(filter rtl,$(TILE_MODEL)),rtl/tile/bank_tile.sv))
$(SYNTH_DIR)/ecmp_classifier/inputs.sha256 signoff-tile signoff-top: $(BUILD)/eco/patched

# GATE-LEVEL RUNS
# The workload, insert and starvation runs take the bench and model from the patched copy.
GRADE_WORKLOAD_LIST := $(GATE_DIR)/grade/workload.f
$(GRADE_WORKLOAD_LIST): tb/gate/workload.f $(ECO_DIR)/patched
	@mkdir -p $(@D)
	sed -E 's#^(tb|model)/#$(ECO_SOURCE)/\1/#' $< > $@
	xargs ls < $@ > /dev/null

$(GATE_DIR)/workload-top.passed: GATE_WORKLOAD_LIST := $(GRADE_WORKLOAD_LIST)
$(GATE_DIR)/workload-top.passed: $(GRADE_WORKLOAD_LIST)

$(GATE_DIR)/starve-top.passed: $(GATE_NETLISTS_ecmp_classifier) $(GRADE_WORKLOAD_LIST) $(GATE_BENCH_INPUTS)
	@rm -f $@
	$(call gate_filelist,$(@D)/starve-top.f,$(GRADE_WORKLOAD_LIST),$(GATE_NETLISTS_ecmp_classifier))
	status=0; \
	$(call gate_simulate,$(@D)/starve-top.f,ecmp_classifier_tb,$(@D)/starve-top.log,,$(GATE_STARVE_PLUSARGS) $(GATE_BENCH_PLUSARGS)) || status=$$?; \
	$(call starve_judge,$(@D)/starve-top.log,$$status,$(@D)/starve-top.txt)
	@touch $@

gate-starve-top: $(GATE_DIR)/starve-top.passed

$(GATE_DIR)/built-top.passed: $(GATE_NETLISTS_ecmp_classifier) $(GRADE_WORKLOAD_LIST) $(GATE_BENCH_INPUTS)
	@rm -f $@
	$(call gate_filelist,$(@D)/built-top.f,$(GRADE_WORKLOAD_LIST),$(GATE_NETLISTS_ecmp_classifier))
	status=0; \
	$(call gate_simulate,$(@D)/built-top.f,ecmp_classifier_tb,$(@D)/built-top.log,,$(GATE_BUILT_PLUSARGS) $(GATE_BENCH_PLUSARGS)) || status=$$?; \
	$(call built_judge,$(@D)/built-top.log,$$status,$(@D)/built-top.txt)
	@touch $@

gate-built-top: $(GATE_DIR)/built-top.passed

# INSERT TIME
insert-distribution-grade: $(ECO_DIR)/patched
	$(MAKE) --no-print-directory insert-distribution INSERT_DESIGN=designs/ecmp_classifier$(GRADE_SUFFIX).json

# The grade's layouts against the grade's constraints.
PATH_CLASS_BOUND := 50
GRADE_FLAT_SDC = $(call flat_sdc,func,SS)
$(eval $(call path_class_rules,grade,$(TILE_FLOW),$(TOP_FLOW),$(call level_sdc,bank_tile),$(call level_sdc,ecmp_classifier),$(GRADE_FLAT_SDC)))

# EQUIVALENCE
# The grade's synthesized top against the patched RTL, with the synthesis stages as hints
# and the tile as a black box, as the ECO's synthesis is proved.
GRADE_TOP_EQUIV := $(SYNTH_DIR)/ecmp_classifier/equiv

$(GRADE_TOP_EQUIV)/passed: $(SYNTH_DIR)/ecmp_classifier/synth.v $(ECO_DIR)/patched
	rm -f $@
	$(call prove_equal,ecmp_classifier,$<,$(SYNTH_DIR)/ecmp_classifier/stages,$(@D)/job)
	touch $@

equiv-top: $(GRADE_TOP_EQUIV)/passed

# A copy with one gate changed must fail the same job.
check-equiv-top: $(SYNTH_DIR)/ecmp_classifier/synth.v $(ECO_DIR)/patched
	mkdir -p $(GRADE_TOP_EQUIV)/mutant
	sed '0,/XOR2x2_ASAP7_75t_/s//XNOR2x2_ASAP7_75t_/' $< > $(GRADE_TOP_EQUIV)/mutant/synth.v
	! cmp -s $< $(GRADE_TOP_EQUIV)/mutant/synth.v
	if $(call prove_equal,ecmp_classifier,$(GRADE_TOP_EQUIV)/mutant/synth.v,$(SYNTH_DIR)/ecmp_classifier/stages,$(GRADE_TOP_EQUIV)/mutant/job); then \
	  echo "the changed netlist passed and must fail"; exit 1; \
	fi

# ROUTED EQUIVALENCE
# The final netlists of both levels against their RTL, with the same hints. The layout
# keeps the synthesized register names, so the hints lead on to the routed netlist past
# its scan flops, clock tree and repair buffers.
GRADE_TILE_ROUTED_EQUIV := $(TILE_FLOW)/equiv_routed
GRADE_TOP_ROUTED_EQUIV := $(TOP_FLOW)/equiv_routed

$(GRADE_TILE_ROUTED_EQUIV)/passed: $(TILE_FLOW)/6_final.v $(SYNTH_DIR)/bank_tile/synth.v
	rm -f $@
	$(call prove_equal,bank_tile,$<,$(SYNTH_DIR)/bank_tile/stages,$(@D)/job)
	touch $@

$(GRADE_TOP_ROUTED_EQUIV)/passed: $(TOP_FLOW)/6_final.v $(SYNTH_DIR)/ecmp_classifier/synth.v $(ECO_DIR)/patched
	rm -f $@
	$(call prove_equal,ecmp_classifier,$<,$(SYNTH_DIR)/ecmp_classifier/stages,$(@D)/job)
	touch $@

equiv-tile-routed: $(GRADE_TILE_ROUTED_EQUIV)/passed
equiv-top-routed: $(GRADE_TOP_ROUTED_EQUIV)/passed

# The tile's bad copy has an XOR gate changed. The top's has the inverter at a result port
# changed, as the ECO top's bad copy has, since a changed gate of the move engine gives no
# answer within the budget.
check-equiv-tile-routed: $(TILE_FLOW)/6_final.v $(SYNTH_DIR)/bank_tile/synth.v
	mkdir -p $(GRADE_TILE_ROUTED_EQUIV)/mutant
	sed '0,/XOR2x2_ASAP7_75t_/s//XNOR2x2_ASAP7_75t_/' $< > $(GRADE_TILE_ROUTED_EQUIV)/mutant/6_final.v
	! cmp -s $< $(GRADE_TILE_ROUTED_EQUIV)/mutant/6_final.v
	$(call prove_equal,bank_tile,$(GRADE_TILE_ROUTED_EQUIV)/mutant/6_final.v,$(SYNTH_DIR)/bank_tile/stages,$(GRADE_TILE_ROUTED_EQUIV)/mutant/job) \
	  --expect-unequal

check-equiv-top-routed: $(TOP_FLOW)/6_final.v $(SYNTH_DIR)/ecmp_classifier/synth.v $(ECO_DIR)/patched
	mkdir -p $(GRADE_TOP_ROUTED_EQUIV)/mutant
	$(call swap_port_driver,res0_valid,$<,$(GRADE_TOP_ROUTED_EQUIV)/mutant/6_final.v)
	! cmp -s $< $(GRADE_TOP_ROUTED_EQUIV)/mutant/6_final.v
	$(call prove_equal,ecmp_classifier,$(GRADE_TOP_ROUTED_EQUIV)/mutant/6_final.v,$(SYNTH_DIR)/ecmp_classifier/stages,$(GRADE_TOP_ROUTED_EQUIV)/mutant/job) \
	  --expect-unequal

# PICTURES
grade-pictures: $(TILE_FLOW)/routed.png $(TOP_FLOW)/routed.png

# RUN
# Both levels to GDS and views, the tile's whole sign-off before the top's, then the
# project's own checks on the grade's layouts.
GRADE_REPORTS := flat-timing layout-report-tile layout-report-top scan-shift-tile scan-shift-top xcheck-tile xcheck-top \
  gate-workload-top gate-starve-top gate-built-top ir-picture floorplan-check-top hold-classes pin-map \
  $(foreach level,bank_tile ecmp_classifier,cell-report-final-$(level)) \
  handoff check-handoff-sdc handoff-read insert-distribution-grade grade-pictures path-classes-grade \
  equiv-tile check-equiv-tile equiv-top check-equiv-top equiv-tile-routed check-equiv-tile-routed equiv-top-routed check-equiv-top-routed

grade-flow: flow-tile-final flow-tile-views flow-top-final flow-top-views

# CI takes both levels through synthesis and the tile through its tree, for the early
# checks of both levels' constraints and the floorplan check of the placed tile, and then
# benches the grade's patched sources.
grade-early: synth-tile synth-top flow-tile-place floorplan-check-tile early-tile flow-tile-cts flow-tile-placed-views early-top

grade-signoff:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory $(GRADE_REPORTS)
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/bank_tile$(GRADE_SUFFIX).log $(SIGNOFF_OUT)/ecmp_classifier$(GRADE_SUFFIX).log

.PHONY: gate-starve-top gate-built-top insert-distribution-grade equiv-top check-equiv-top equiv-tile-routed equiv-top-routed \
  check-equiv-tile-routed check-equiv-top-routed grade-pictures grade-flow grade-early grade-signoff

ifneq ($(BASE),)

# A0 BASE
# The grade's checks, the spare reports of both levels with their bad copies, the placed
# tile's floorplan check and the further DRC draws, then revision A1 on the routed A0 top.
# CI holds the placed tile's spares and the A1 bench's bad copies, and then benches A1.
BASE_REPORTS := $(GRADE_REPORTS) floorplan-check-tile spare-report check-spare-report check-layout-pending

base-early: synth-tile flow-tile-place floorplan-check-tile spare-report-placed-tile check-spare-report check-a1-bench-cases

base-signoff:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory $(BASE_REPORTS)
	$(MAKE) --no-print-directory a1-signoff
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/bank_tile$(LEVEL_SUFFIX).log $(SIGNOFF_OUT)/ecmp_classifier$(LEVEL_SUFFIX).log \
	  $(SIGNOFF_OUT)/ecmp_classifier_a1.log

.PHONY: base-early base-signoff

endif

else

# RELEASE 1.1 AT THE GRADE'S CLOCK
# The routed tile and ECO top of release 1.1 against the 1.2 GHz grade's constraints. The
# flat run's stand-alone constraints are written from the grade's on the ECO layout.
RETIMED_SDC := $(ECO_FLOW)/handoff_1200/ecmp_classifier_slow.sdc
RETIMED_TILE_SDC := constraints/bank_tile_1200.sdc
RETIMED_TOP_SDC := constraints/ecmp_classifier_1200.sdc
PATH_CLASS_BOUND := 0

$(RETIMED_SDC): scripts/handoff_sdc.tcl $(RETIMED_TOP_SDC) $(call handoff_layout,ecmp_classifier_eco,SS)
	@mkdir -p $(@D)
	$(call handoff_session,ecmp_classifier_eco,SS,scripts/handoff_sdc.tcl,SDC=$(RETIMED_TOP_SDC) OUTPUT=$@,$@.log)

$(eval $(call path_class_rules,release_1_1_at_1200,$(TILE_FLOW),$(ECO_FLOW),$(RETIMED_TILE_SDC),$(RETIMED_TOP_SDC),$(RETIMED_SDC)))

# From the build of release 1.1, each grade is made by a make of its own, and so is the A0 base.
grade-%:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) grade-$* &&) true

base-%:
	$(MAKE) --no-print-directory BASE=a0 base-$*

endif
