# SPARE REPORT
# Every spare of the plan on a level's final layout, by cluster, cell and location, held to
# the places of the placed layout. The placed tile's report runs before the chains are
# stitched, so its spare flops may have open scan inputs.
SPARE_PLAN := flow/spares.txt
spare_report = python3 scripts/spare_report.py $(1) --plan $(SPARE_PLAN) --level $(2) $(addprefix --lef ,$(KIT_CELL_LEFS)) $(3)

$(FLOW_DIR)/%/spare_report.txt: $(FLOW_DIR)/%/6_final.def $(FLOW_DIR)/%/4_place.def scripts/spare_report.py $(SPARE_PLAN)
	$(call spare_report,$<,$*,--reference $(FLOW_DIR)/$*/4_place.def --out $@.new)
	mv $@.new $@

spare-report: $(TILE_FLOW)/spare_report.txt $(TOP_FLOW)/spare_report.txt

spare-report-placed-tile: $(TILE_FLOW)/4_place.odb scripts/spare_report.py $(SPARE_PLAN)
	$(call spare_report,$(TILE_FLOW)/4_place.def,bank_tile,--placed --out $(TILE_FLOW)/spare_report_placed.txt)

# Each bad copy of the placed tile must fail with the words given after its name.
SPARE_CASE_DIR := $(FLOW_DIR)/case/spares
SPARE_CASE_SPARE := spare_cmd_w_02_nand2x1
SPARE_CASES := \
  missing:'$(SPARE_CASE_SPARE) is missing' \
  untied:'$(SPARE_CASE_SPARE)/B is floating' \
  unfixed:'$(SPARE_CASE_SPARE) is PLACED, not FIXED' \
  moved:'$(SPARE_CASE_SPARE) moved' \
  connected:'$(SPARE_CASE_SPARE)/Y drives'
spare_case_edit_missing := '/^    - $(SPARE_CASE_SPARE) /d'
spare_case_edit_untied := 's/ ( $(SPARE_CASE_SPARE) B )//'
spare_case_edit_unfixed := '/^    - $(SPARE_CASE_SPARE) /s/+ FIXED/+ PLACED/'
spare_case_edit_moved := '/^    - $(SPARE_CASE_SPARE) /s/( \([0-9]*\) /( 1\1 /'
spare_case_edit_connected := 's/^\(    - spare_cmd_w_03_lo ( spare_cmd_w_03_tie L )\)/\1 ( $(SPARE_CASE_SPARE) Y )/'

check-spare-report: $(TILE_FLOW)/4_place.odb scripts/spare_report.py $(SPARE_PLAN)
	@mkdir -p $(SPARE_CASE_DIR)
	for case in $(SPARE_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  case $$name in \
	    missing) edit=$(spare_case_edit_missing) ;; untied) edit=$(spare_case_edit_untied) ;; \
	    unfixed) edit=$(spare_case_edit_unfixed) ;; moved) edit=$(spare_case_edit_moved) ;; \
	    connected) edit=$(spare_case_edit_connected) ;; \
	  esac; \
	  sed "$$edit" $(TILE_FLOW)/4_place.def > $(SPARE_CASE_DIR)/$$name.def; \
	  ! cmp -s $(TILE_FLOW)/4_place.def $(SPARE_CASE_DIR)/$$name.def || { echo "case $$name changed nothing"; exit 1; }; \
	  if $(call spare_report,$(SPARE_CASE_DIR)/$$name.def,bank_tile,--placed --reference $(TILE_FLOW)/4_place.def) \
	      > $(SPARE_CASE_DIR)/$$name.txt; then \
	    echo "spare case $$name passed and must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL: $$message" $(SPARE_CASE_DIR)/$$name.txt || { echo "spare case $$name failed for another reason:"; tail -n 3 $(SPARE_CASE_DIR)/$$name.txt; exit 1; }; \
	  echo "spare case $$name: $$(grep -m 1 "^FAIL: $$message" $(SPARE_CASE_DIR)/$$name.txt)"; \
	done

.PHONY: spare-report spare-report-placed-tile check-spare-report

# A1 SPARE REPORT
# The A1 top, made from the routed A0 top by a metal-only ECO, against the A0 top's places.
# Exactly the spares in the ECO's list may be joined to logic, and every other spare must
# still be tied off as in A0.
A1_FLOW ?= $(BUILD)/a1/flow

ifneq ($(BASE),)

$(A1_FLOW)/spare_report.txt: $(A1_FLOW)/6_final.def $(A1_FLOW)/spares_used.txt $(TOP_FLOW)/4_place.def \
  scripts/spare_report.py $(SPARE_PLAN)
	$(call spare_report,$<,ecmp_classifier,--used $(A1_FLOW)/spares_used.txt --reference $(TOP_FLOW)/4_place.def --out $@.new)
	mv $@.new $@

spare-report-a1: $(A1_FLOW)/spare_report.txt

# Each bad copy of the A1 layout or of its list of used spares must fail with the words
# given after its name. A copy that passes its case is deleted, because each DEF is large.
A1_SPARE_CASE_DIR := $(A1_FLOW)/case/spares
A1_SPARE_FREE := spare_east_6_02_nand2x1
A1_SPARE_TAKEN := spare_east_6_12_aoi22x1
A1_SPARE_DROPPED := spare_east_6_16_invx2
A1_SPARE_IDLE := spare_east_6_03_nand2x1
A1_SPARE_CASES := \
  joined:'$(A1_SPARE_FREE) is not in the used list but has A on u_reg_file._0160_' \
  unlisted:'$(A1_SPARE_DROPPED) is not in the used list but has A on ' \
  unchanged:'$(A1_SPARE_IDLE) is in the used list but is unchanged' \
  moved:'$(A1_SPARE_TAKEN) moved'
a1_spare_def_joined := 's/ ( $(A1_SPARE_FREE) A )//; s/^\(    - u_reg_file\._0160_ \)/\1( $(A1_SPARE_FREE) A ) /'
a1_spare_def_moved := '/^    - $(A1_SPARE_TAKEN) /s/( \([0-9]*\) /( 1\1 /'
a1_spare_used_unlisted := '/^$(A1_SPARE_DROPPED)$$/d'
a1_spare_used_unchanged := '$$a $(A1_SPARE_IDLE)'

check-spare-report-a1: $(A1_FLOW)/6_final.def $(A1_FLOW)/spares_used.txt $(TOP_FLOW)/4_place.def scripts/spare_report.py \
  $(SPARE_PLAN)
	@mkdir -p $(A1_SPARE_CASE_DIR)
	for case in $(A1_SPARE_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; def_edit=''; used_edit=''; \
	  case $$name in \
	    joined) def_edit=$(a1_spare_def_joined) ;; moved) def_edit=$(a1_spare_def_moved) ;; \
	    unlisted) used_edit=$(a1_spare_used_unlisted) ;; unchanged) used_edit=$(a1_spare_used_unchanged) ;; \
	  esac; \
	  sed "$$def_edit" $(A1_FLOW)/6_final.def > $(A1_SPARE_CASE_DIR)/$$name.def; \
	  sed "$$used_edit" $(A1_FLOW)/spares_used.txt > $(A1_SPARE_CASE_DIR)/$$name.used; \
	  if cmp -s $(A1_FLOW)/6_final.def $(A1_SPARE_CASE_DIR)/$$name.def \
	      && cmp -s $(A1_FLOW)/spares_used.txt $(A1_SPARE_CASE_DIR)/$$name.used; then \
	    echo "case $$name changed nothing"; exit 1; \
	  fi; \
	  if $(call spare_report,$(A1_SPARE_CASE_DIR)/$$name.def,ecmp_classifier,--used $(A1_SPARE_CASE_DIR)/$$name.used \
	      --reference $(TOP_FLOW)/4_place.def) > $(A1_SPARE_CASE_DIR)/$$name.txt; then \
	    echo "spare case $$name passed and must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL: $$message" $(A1_SPARE_CASE_DIR)/$$name.txt || { echo "spare case $$name failed for another reason:"; tail -n 3 $(A1_SPARE_CASE_DIR)/$$name.txt; exit 1; }; \
	  echo "spare case $$name: $$(grep -m 1 "^FAIL: $$message" $(A1_SPARE_CASE_DIR)/$$name.txt)"; \
	  rm $(A1_SPARE_CASE_DIR)/$$name.def; \
	done

A1_CHECK_TARGETS += check-spare-report-a1

.PHONY: spare-report-a1 check-spare-report-a1

endif
