# DRC DRAWS
# Sign-off's DRC deck runs on a fifth of each level's windows, drawn by seed. Two more
# draws a level, each in a run of its own, and the share of windows that the three covered.
# The A0 base, which goes to masks, takes seven more, eight in all.
DRC_SEEDS := $(if $(BASE),1 2 3 4 5 6 7,1 2)
DRC_CORES ?= 12
DRC_OUTLINE_bank_tile := --width 139.32 --height 150.12
DRC_OUTLINE_ecmp_classifier := --width 648 --height 324
DRC_OUTLINE_ecmp_classifier_eco := $(DRC_OUTLINE_ecmp_classifier)
drc_gds = $(if $(filter ecmp_classifier_eco,$(1)),$(ECO_FLOW)/6_final.gds,$(FLOW_DIR)/$(1)/6_final.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

define drc_draw_rules
$(SIGNOFF_OUT)/$(1)_drc_seed$(2)/report.json: $(call drc_gds,$(1))
	$(SIGNOFF) run $(call level_config,$(1)) --only drc --seed $(2) -j $(DRC_CORES) --out $(SIGNOFF_OUT)/$(1)_drc_seed$(2) \
	  | tee $(SIGNOFF_OUT)/$(1)_drc_seed$(2).log
	tail -n 1 $(SIGNOFF_OUT)/$(1)_drc_seed$(2).log | grep -q '^SIGNOFF PARTIAL '
endef

$(foreach level,bank_tile ecmp_classifier ecmp_classifier_eco,$(foreach seed,$(DRC_SEEDS),$(eval $(call drc_draw_rules,$(level),$(seed)))))

drc-draws-%: $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/%_drc_seed$(seed)/report.json)
	$(KLAYOUT_PYTHON) scripts/drc_draws.py $(SIGNOFF_OUT)/$*$(LEVEL_SUFFIX)/report.json $^ $(DRC_OUTLINE_$*) | tee $(SIGNOFF_OUT)/$*_drc_draws.txt

drc-draws: drc-draws-bank_tile drc-draws-ecmp_classifier drc-draws-ecmp_classifier_eco

# A report without its window count must fail, and so must a draw whose window files
# fall on one square.
check-drc-draws:
	@mkdir -p $(SIGNOFF_OUT)/case
	if $(KLAYOUT_PYTHON) scripts/drc_draws.py tests/cases/drc_no_window_count.json $(DRC_OUTLINE_bank_tile) \
	    > $(SIGNOFF_OUT)/case/drc_draws.txt; then \
	  echo "tests/cases/drc_no_window_count.json passed and must fail"; exit 1; \
	fi
	grep '^drc draws: FAIL: .* has no window count' $(SIGNOFF_OUT)/case/drc_draws.txt
	rm -rf $(SIGNOFF_OUT)/case/drc_same_square
	$(KLAYOUT_PYTHON) tests/cases/drc_same_square.py $(SIGNOFF_OUT)/case/drc_same_square
	if $(KLAYOUT_PYTHON) scripts/drc_draws.py $(SIGNOFF_OUT)/case/drc_same_square/report.json $(DRC_OUTLINE_bank_tile) \
	    > $(SIGNOFF_OUT)/case/drc_same_square.txt; then \
	  echo "two window files of one window passed and must fail"; exit 1; \
	fi
	grep '^drc draws: FAIL: .* 2 windows fall on only 1 squares' $(SIGNOFF_OUT)/case/drc_same_square.txt

.PHONY: drc-draws check-drc-draws

CHECK_TARGETS += check-drc-draws
