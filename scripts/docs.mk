# PIN MAP
# The integration notes take the top's pin table from its abstract. The committed table
# must equal the one written from the final abstract.
DOC_BUILD_DIR := $(BUILD)/doc
PIN_MAP_LEF ?= $(TOP_VIEWS)/ecmp_classifier.lef

$(DOC_BUILD_DIR)/pin_map.rst: scripts/pin_map.py $(PIN_MAP_LEF)
	@mkdir -p $(@D)
	python3 scripts/pin_map.py $(PIN_MAP_LEF) --macro ecmp_classifier --out $@

pin-map: $(DOC_BUILD_DIR)/pin_map.rst
	diff -u doc/pin_map.rst $< || { echo "doc/pin_map.rst differs from the final abstract: copy $< over it"; exit 1; }

# A pin away from every edge must fail the map.
check-pin-map:
	@mkdir -p $(DOC_BUILD_DIR)/case
	if python3 scripts/pin_map.py tests/cases/pin_off_edge.lef --macro ecmp_classifier \
	    --out $(DOC_BUILD_DIR)/case/pin_map.rst > $(DOC_BUILD_DIR)/case/pin_map.txt; then \
	  echo "tests/cases/pin_off_edge.lef passed and must fail"; exit 1; \
	fi
	grep '^pin map: FAIL: pin key0_valid does not lie on exactly one edge' $(DOC_BUILD_DIR)/case/pin_map.txt

clean::
	rm -rf $(DOC_BUILD_DIR)

.PHONY: pin-map check-pin-map

CHECK_TARGETS += check-pin-map
