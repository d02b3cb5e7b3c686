# HAND-OFF
# Each level's GDS, abstract, timing views, netlist, parasitics and stand-alone constraints,
# as chip integration takes them, and once for the design its cell list, the cell reports
# of the final layouts and the run table. Release 1.1 takes the top from the ECO layout and
# keeps the tile of release 1.0. A source is a level's layout: the tile, the 1.0 top or the
# ECO top (ecmp_classifier_eco). Release 2.0 is the 1.2 GHz grade, built with GRADE=1200,
# and release 2.1 the A0 base, built with BASE=a0, whose folder also holds the spare reports.
# Release 2.2 is revision A1, the metal-only ECO of the A0 top (ECO_NAME=a1), with the A0
# tile, the mask list and the spare reports.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RELEASES := $(if $(BASE),$(if $(filter a1,$(ECO_NAME)),2.2,2.1),$(if $(GRADE),2.0,1.0 1.1))
HANDOFF_RELEASE ?= $(lastword $(HANDOFF_RELEASES))
HANDOFF_SOURCES_1.0 := bank_tile ecmp_classifier
HANDOFF_SOURCES_1.1 := bank_tile ecmp_classifier_eco
HANDOFF_SOURCES_2.0 := bank_tile ecmp_classifier
HANDOFF_SOURCES_2.1 := bank_tile ecmp_classifier
HANDOFF_SOURCES_2.2 := bank_tile ecmp_classifier_eco
HANDOFF_SOURCES := bank_tile ecmp_classifier ecmp_classifier_eco
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF

handoff_level = $(patsubst %_eco,%,$(1))
handoff_stage = $(if $(filter ecmp_classifier_eco,$(1)),$(ECO_FLOW),$(FLOW_DIR)/$(1))
handoff_views = $(if $(filter bank_tile,$(1)),$(TILE_VIEWS),$(call handoff_stage,$(1))/views)
handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_mode_sdc = $(call level_sdc,$(1),$(2))
handoff_sdc = $(call handoff_stage,$(1))/handoff/$(call handoff_level,$(1))$(if $(filter shift,$(2)),_shift)_$(call handoff_corner,$(3)).sdc
handoff_layout = $(call handoff_stage,$(1))/6_final.odb $(call handoff_stage,$(1))/6_final.spef flow/common.tcl \
  $(if $(filter ecmp_classifier%,$(1)),$(TILE_VIEWS)/bank_tile.lef $(TILE_VIEWS)/bank_tile_$(call handoff_corner,$(2)).lib)

# $(call handoff_session,SOURCE,CORNER,SCRIPT,ENVIRONMENT,LOG) runs one timing session on a routed level.
handoff_session = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(call handoff_stage,$(1)) TILE_VIEWS=$(TILE_VIEWS) \
  LEVEL=$(call handoff_level,$(1)) CORNER=$(2) $(4) \
  $(PNR) -no_init -threads $(FLOW_THREADS) -exit $(3) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# STAND-ALONE CONSTRAINTS
# The sign-off constraints are read on the routed level, one corner a session, and written
# again with the clock arrivals that the port budgets count from as plain numbers.
handoff_sdc_inputs = scripts/handoff_sdc.tcl $(call handoff_mode_sdc,$(call handoff_level,$(1)),$(2)) $(SDC_SOURCE_DIR)/sdc.tcl \
  $(call handoff_layout,$(1),$(3))

define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2),$(3)).sha256: $(call handoff_sdc_inputs,$(1),$(2),$(3)) FORCE
	$$(call content_hash,$(call handoff_sdc_inputs,$(1),$(2),$(3)),$(1) $(2) $(3) $(KIT_DIR) $(PNR))

$(call handoff_sdc,$(1),$(2),$(3)): $(call handoff_sdc,$(1),$(2),$(3)).sha256
	$(call handoff_session,$(1),$(3),scripts/handoff_sdc.tcl,SDC=$(call handoff_mode_sdc,$(call handoff_level,$(1)),$(2)) OUTPUT=$$@,$$@.log)
endef

$(foreach source,$(HANDOFF_SOURCES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(source),$(mode),$(corner))))))

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner))))

# SLACK COMPARISON
# Each source, mode and corner is timed with the sign-off constraints and with the hand-off
# ones, and the worst setup and hold slack of every path group and every port must agree.
HANDOFF_CHECK_DIR := $(FLOW_DIR)/handoff_check
HANDOFF_TOLERANCE := 1.0
handoff_check = $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3)
handoff_check_inputs = scripts/handoff_slack.tcl scripts/compare_slack.py $(call handoff_sdc,$(1),$(2),$(3)) \
  $(call handoff_sdc_inputs,$(1),$(2),$(3))

# $(call slack_figures,LEVEL,CORNER,SDC,FIGURES) times one level with one set of constraints.
slack_figures = $(call handoff_session,$(1),$(2),scripts/handoff_slack.tcl,SDC=$(3) REPORT=$(4),$(4).log)

define handoff_check_rules
$(call handoff_check,$(1),$(2),$(3)).sha256: $(call handoff_check_inputs,$(1),$(2),$(3)) FORCE
	$$(call content_hash,$(call handoff_check_inputs,$(1),$(2),$(3)),$(1) $(2) $(3) $(HANDOFF_TOLERANCE) $(KIT_DIR) $(PNR))

$(call handoff_check,$(1),$(2),$(3)).txt: $(call handoff_check,$(1),$(2),$(3)).sha256
	$(call slack_figures,$(1),$(3),$(call handoff_mode_sdc,$(call handoff_level,$(1)),$(2)),$(call handoff_check,$(1),$(2),$(3))_signoff.figures)
	$(call slack_figures,$(1),$(3),$(call handoff_sdc,$(1),$(2),$(3)),$(call handoff_check,$(1),$(2),$(3))_handoff.figures)
	python3 scripts/compare_slack.py $(call handoff_check,$(1),$(2),$(3))_signoff.figures \
	  $(call handoff_check,$(1),$(2),$(3))_handoff.figures --label '$(1) $(2) $(3)' --tolerance $(HANDOFF_TOLERANCE) \
	  > $$@ || { head -n 20 $$@; exit 1; }
endef

$(foreach source,$(HANDOFF_SOURCES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rules,$(source),$(mode),$(corner))))))

HANDOFF_CHECKS := $(foreach source,$(HANDOFF_SOURCES_$(HANDOFF_RELEASE)),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check,$(source),$(mode),$(corner)).txt)))

.NOTPARALLEL: $(HANDOFF_CHECKS)

check-handoff-sdc: $(HANDOFF_CHECKS)
	@test -n "$(HANDOFF_SOURCES_$(HANDOFF_RELEASE))" || { echo "no release $(HANDOFF_RELEASE) to hand off"; exit 1; }
	cat $^

# The tile's slow hand-off constraints with one output delay raised by 20 ps must fail on
# that port alone, and figures with lines missing or unreadable must fail as well.
# The case is written from the built constraints, so that it follows the layout.
HANDOFF_CASE_SDC := $(HANDOFF_CHECK_DIR)/case_port_delay_slow.sdc
HANDOFF_CASE_PORT := res0_out_group[2]
HANDOFF_CASE_REFERENCE = $(call handoff_check,bank_tile,func,SS)_signoff.figures
HANDOFF_FIGURE_CASES := handoff_missing.figures:'is missing from the hand-off figures' handoff_unparsed.figures:"can't be read"

check-handoff-sdc-case: $(call handoff_check,bank_tile,func,SS).txt
	python3 scripts/raise_output_delay.py $(call handoff_sdc,bank_tile,func,SS) --port '$(HANDOFF_CASE_PORT)' --by 20 \
	  --out $(HANDOFF_CASE_SDC)
	$(call slack_figures,bank_tile,SS,$(HANDOFF_CASE_SDC),$(HANDOFF_CHECK_DIR)/case.figures)
	if python3 scripts/compare_slack.py $(HANDOFF_CASE_REFERENCE) $(HANDOFF_CHECK_DIR)/case.figures --label case \
	    > $(HANDOFF_CHECK_DIR)/case.txt; then \
	  echo "$(HANDOFF_CASE_SDC) passed and must fail"; exit 1; \
	fi
	test "$$(grep -c '^FAIL: ' $(HANDOFF_CHECK_DIR)/case.txt)" = 1 || { cat $(HANDOFF_CHECK_DIR)/case.txt; exit 1; }
	grep '^FAIL: case setup to res0_out_group\[2\] differs by -20' $(HANDOFF_CHECK_DIR)/case.txt
	for case in $(HANDOFF_FIGURE_CASES); do \
	  figures=tests/cases/$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/compare_slack.py $(HANDOFF_CASE_REFERENCE) $$figures --label case > $(HANDOFF_CHECK_DIR)/case.txt; then \
	    echo "$$figures passed and must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*$$message" $(HANDOFF_CHECK_DIR)/case.txt || { echo "$$figures failed for another reason:"; head -n 5 $(HANDOFF_CHECK_DIR)/case.txt; exit 1; }; \
	  echo "$$figures: $$(head -n 1 $(HANDOFF_CHECK_DIR)/case.txt)"; \
	done

# FOLDERS
# $(call handoff_copies,SOURCE) pairs each file of a level's folder with its name there.
# The top's folder also holds the tile's abstract and timing views, which its netlist
# needs for timing.
handoff_copies = $(call handoff_stage,$(1))/6_final.gds:$(call handoff_level,$(1)).gds \
  $(call handoff_views,$(1))/$(call handoff_level,$(1)).lef:$(call handoff_level,$(1)).lef \
  $(foreach corner,slow typical fast,$(call handoff_views,$(1))/$(call handoff_level,$(1))_$(corner).lib:$(call handoff_level,$(1))_$(corner).lib) \
  $(call handoff_stage,$(1))/6_final.v:$(call handoff_level,$(1)).v \
  $(call handoff_stage,$(1))/6_final.spef:$(call handoff_level,$(1)).spef \
  $(foreach file,$(call handoff_sdc_files,$(1)),$(file):$(notdir $(file))) \
  $(if $(filter ecmp_classifier%,$(1)),$(foreach file,bank_tile.lef bank_tile_slow.lib bank_tile_typical.lib bank_tile_fast.lib,\
    $(TILE_VIEWS)/$(file):$(file)))

handoff_design_copies = scripts/cell_list.py:cell_list.py \
  $(foreach file,approved.txt dont_use.txt cells.tsv,$(CELLS_DIR)/$(file):$(file)) \
  $(foreach source,$(HANDOFF_SOURCES_$(1)),\
    $(call handoff_stage,$(source))/cell_report_final.txt:cell_report_$(call handoff_level,$(source)).txt) \
  runs/README.rst:runs.rst runs/signoff.csv:signoff.csv \
  $(if $(filter 2.1,$(1)),$(foreach level,$(LEVELS),$(FLOW_DIR)/$(level)/spare_report.txt:spare_report_$(level).txt)) \
  $(if $(filter 2.2,$(1)),$(TILE_FLOW)/spare_report.txt:spare_report_bank_tile.txt \
    $(ECO_FLOW)/spare_report.txt:spare_report_ecmp_classifier.txt $(ECO_FLOW)/mask_list.txt:mask_list.txt)

$(FLOW_DIR)/%/cell_report_final.txt: $(FLOW_DIR)/%/6_final.def $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report-final-$*
	cp $(CELLS_DIR)/report_$*.txt $@

$(ECO_FLOW)/cell_report_final.txt: $(ECO_FLOW)/6_final.def $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report-final-eco
	cp $(CELLS_DIR)/report_$(ECO_LEVEL)_$(ECO_NAME).txt $@

# The flow extracts one set of parasitics, which every corner reads, so each level has one SPEF.
# A folder is written again when a file's content or the list of files changes.
# $(call handoff_rules,RELEASE,FOLDER,COPIES)
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(2).sha256: $(foreach pair,$(3),$(firstword $(subst :, ,$(pair)))) FORCE
	$$(call content_hash,$(foreach pair,$(3),$(firstword $(subst :, ,$(pair)))),$(3))

$(HANDOFF_DIR)/$(1)/$(2)/MANIFEST: $(HANDOFF_DIR)/$(1)/$(2).sha256
	rm -rf $$(@D)
	mkdir -p $$(@D)
	for pair in $(3); do cp $$$${pair%%:*} $$(@D)/$$$${pair#*:}; done
	cd $$(@D) && sha256sum $$$$(ls | grep -v MANIFEST) > MANIFEST.new && mv MANIFEST.new MANIFEST
	cat $$@
endef

$(foreach release,$(HANDOFF_RELEASES),$(foreach source,$(HANDOFF_SOURCES_$(release)),\
  $(eval $(call handoff_rules,$(release),$(call handoff_level,$(source)),$(call handoff_copies,$(source))))))
$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_rules,$(release),design,$(call handoff_design_copies,$(release)))))

handoff_folders = $(foreach folder,$(LEVELS) design,$(HANDOFF_DIR)/$(1)/$(folder)/MANIFEST)

# Called plainly in the build of release 1.1, the target also hands off each grade.
HANDOFF_GRADES = $(if $(or $(GRADE),$(filter command line,$(origin HANDOFF_RELEASE))),,$(GRADES))

handoff: $(call handoff_folders,$(HANDOFF_RELEASE))
	@test -n "$(HANDOFF_SOURCES_$(HANDOFF_RELEASE))" || { echo "no release $(HANDOFF_RELEASE) to hand off"; exit 1; }
	$(foreach grade,$(HANDOFF_GRADES),$(MAKE) --no-print-directory GRADE=$(grade) handoff &&) true
	$(if $(HANDOFF_GRADES),$(MAKE) --no-print-directory BASE=a0 handoff)
	$(if $(and $(BASE),$(filter-out a1,$(ECO_NAME)),$(filter-out command line,$(origin HANDOFF_RELEASE))),\
	  $(MAKE) --no-print-directory ECO_NAME=a1 handoff)

# STAND-ALONE READING
# Each level's folder is copied to a scratch folder and its checksums are checked there.
# Every constraint file is then read in a session that takes the netlist, parasitics and
# timing views from that folder and only the cell and SRAM libraries from the kit.
HANDOFF_SCRATCH := $(BUILD)/handoff_scratch

# $(call handoff_read,FOLDER,SDC,LOG) reads one constraint file in a copied folder.
handoff_read = cd $(1) && PLATFORM_DIR=$(KIT_DIR) SDC=$(2) \
  $(PNR) -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/scripts/handoff_read.tcl > $(CURDIR)/$(3) 2>&1

# $(call handoff_read_rules,RELEASE,LEVEL)
define handoff_read_rules
handoff-read-$(1)-$(2): $(HANDOFF_DIR)/$(1)/$(2)/MANIFEST scripts/handoff_read.tcl
	rm -rf $(HANDOFF_SCRATCH)/$(1)/$(2) $(HANDOFF_SCRATCH)/$(1)/$(2)_logs
	mkdir -p $(HANDOFF_SCRATCH)/$(1)/$(2)_logs
	cp -r $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_SCRATCH)/$(1)/$(2)
	cd $(HANDOFF_SCRATCH)/$(1)/$(2) && sha256sum --quiet -c MANIFEST
	for sdc in $(notdir $(call handoff_sdc_files,$(2))); do \
	  ( $(call handoff_read,$(HANDOFF_SCRATCH)/$(1)/$(2),$$$$sdc,$(HANDOFF_SCRATCH)/$(1)/$(2)_logs/$$$${sdc%.sdc}.log) ) \
	    || { tail -n 20 $(HANDOFF_SCRATCH)/$(1)/$(2)_logs/$$$${sdc%.sdc}.log; exit 1; }; \
	  grep '^handoff read:' $(HANDOFF_SCRATCH)/$(1)/$(2)_logs/$$$${sdc%.sdc}.log; \
	done
endef

$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$(LEVELS),$(eval $(call handoff_read_rules,$(release),$(level)))))

handoff-read: $(foreach level,$(LEVELS),handoff-read-$(HANDOFF_RELEASE)-$(level))

# Constraints that source another file, or name a port that the netlist lacks, must fail.
HANDOFF_READ_CASES := handoff_sources_file_slow.sdc:'reads another file' handoff_unknown_port_slow.sdc:'key2_in_valid'

check-handoff-read: handoff-read-$(HANDOFF_RELEASE)-bank_tile
	for case in $(HANDOFF_READ_CASES); do \
	  file=$${case%%:*}; message=$${case#*:}; log=$(HANDOFF_SCRATCH)/$(HANDOFF_RELEASE)/bank_tile_logs/case.log; \
	  if ( $(call handoff_read,$(HANDOFF_SCRATCH)/$(HANDOFF_RELEASE)/bank_tile,$(CURDIR)/tests/cases/$$file,$$log) ); then \
	    echo "tests/cases/$$file passed and must fail"; exit 1; \
	  fi; \
	  grep -q "^handoff read: FAIL.*$$message" $$log || { echo "tests/cases/$$file failed for another reason:"; tail -n 5 $$log; exit 1; }; \
	  echo "tests/cases/$$file: $$(grep '^handoff read: FAIL' $$log)"; \
	done

# Both cases need the routed tile, so they run with the reports of make signoff, not in CI.

clean::
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR) $(HANDOFF_SCRATCH)

.PHONY: handoff handoff-read check-handoff-sdc check-handoff-sdc-case check-handoff-read \
  $(foreach release,$(HANDOFF_RELEASES),$(foreach level,$(LEVELS),handoff-read-$(release)-$(level)))
