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
