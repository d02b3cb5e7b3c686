# MASK LIST
# The A1 top's GDS against the A0 top's, layer by layer, with the kit's layer names. Only
# metal, via, pin and label layers of M1 to M9 may differ, and any other layer fails it.
A1_FLOW ?= $(BUILD)/a1/flow
MASK_TECH = $(KIT_DIR)/KLayout/asap7.lyt
mask_list = $(KLAYOUT_PYTHON) scripts/mask_list.py --tech $(MASK_TECH) --top $(1) $(2)

ifneq ($(BASE),)

$(A1_FLOW)/mask_list.txt: $(A1_FLOW)/6_final.gds $(TOP_FLOW)/6_final.gds scripts/mask_list.py
	$(call mask_list,ecmp_classifier,$< $(TOP_FLOW)/6_final.gds --out $@.new)
	mv $@.new $@

mask-list: $(A1_FLOW)/mask_list.txt

.PHONY: mask-list

endif

# BAD LAYOUTS
# Small layouts written by tests/cases/mask_layout.py. A copy of the base and a change of
# metal, vias and a label must pass, and each bad layout must fail with the words given
# after its name.
MASK_CASE_DIR := $(FLOW_DIR)/case/masks
MASK_CASES := \
  shifted:'base layers changed: 1/0 well drawing (+1 -1)' \
  doubled:'base layers changed: 7/0 Gate drawing (+22 -0)' \
  unnamed:'layer 63/0 differs and is not in the layer map' \
  not_gds:'could not read the inputs: .*not_gds.gds is not a GDS file'

check-mask-list: scripts/mask_list.py tests/cases/mask_layout.py
	rm -rf $(MASK_CASE_DIR)
	$(KLAYOUT_PYTHON) tests/cases/mask_layout.py $(MASK_CASE_DIR)
	$(call mask_list,ecmp_classifier,$(MASK_CASE_DIR)/copy.gds $(MASK_CASE_DIR)/base.gds) > $(MASK_CASE_DIR)/copy.txt
	tail -n 1 $(MASK_CASE_DIR)/copy.txt | grep 'PASS: no layer changed'
	$(call mask_list,ecmp_classifier,$(MASK_CASE_DIR)/metal.gds $(MASK_CASE_DIR)/base.gds) > $(MASK_CASE_DIR)/metal.txt
	tail -n 1 $(MASK_CASE_DIR)/metal.txt | grep 'PASS: 6 layers changed'
	for layer in '19/0 *M1 drawing *metal *1 *0' '21/0 *V1 drawing *via *1 *0' '40/2 *M4 label *label *2 *2'; do \
	  grep -q "^$$layer$$" $(MASK_CASE_DIR)/metal.txt || { echo "the metal change does not list $$layer"; exit 1; }; \
	done
	for case in $(MASK_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(call mask_list,ecmp_classifier,$(MASK_CASE_DIR)/$$name.gds $(MASK_CASE_DIR)/base.gds) > $(MASK_CASE_DIR)/$$name.txt; then \
	    echo "mask case $$name passed and must fail"; exit 1; \
	  fi; \
	  tail -n 1 $(MASK_CASE_DIR)/$$name.txt | grep "^mask list of ecmp_classifier: FAIL: $$message" \
	    || { echo "mask case $$name failed for another reason:"; tail -n 1 $(MASK_CASE_DIR)/$$name.txt; exit 1; }; \
	done
	if $(call mask_list,classifier_top,$(MASK_CASE_DIR)/base.gds $(MASK_CASE_DIR)/base.gds) > $(MASK_CASE_DIR)/no_top.txt; then \
	  echo "a top cell that neither layout holds passed and must fail"; exit 1; \
	fi
	tail -n 1 $(MASK_CASE_DIR)/no_top.txt | grep 'FAIL: could not read the inputs: .* has no cell classifier_top'

CHECK_TARGETS += check-mask-list

.PHONY: check-mask-list
