# SUPPLY FEED POINTS
# The top's configuration reads the feed points under the bumps from POWER_SOURCES.
# The DEF is not a prerequisite, so that writing them never starts the layout flow.
# Any DEF of the top from 2_grid on holds the same grid (BUMP_DEF=.../4_place.def).
POWER_DIR := $(BUILD)/power
POWER_SOURCES := signoff/ecmp_classifier_power.toml
BUMP_DEF ?= $(TOP_FLOW)/6_final.def

bump-sources:
	@mkdir -p $(POWER_DIR)
	python3 scripts/bump_sources.py $(BUMP_DEF) --out $(POWER_SOURCES) | tee $(POWER_DIR)/bump_sources.log

# Each case must fail, with the words given after its name in one of its FAIL lines,
# and must leave no sources file behind.
BUMP_CASES := \
  bumps_truncated.def:cannot.read \
  bumps_no_vss.def:rail.VSS.gets.no.source.points \
  bumps_sparse_straps.def:no.M9.strap.of.VDD.lies.under \
  bumps_short_straps.def:off.the.M9.wires.of.VDD \
  bumps_shorted.def:on.an.M9.wire.of.another.net \
  no_such_file.def:cannot.read

check-bump-sources:
	@mkdir -p $(POWER_DIR)/case
	python3 scripts/bump_sources.py tests/cases/bumps_clean.def --out $(POWER_DIR)/case/clean.toml
	for case in $(BUMP_CASES); do \
	  file=tests/cases/$${case%%:*}; words=$${case##*:}; \
	  rm -f $(POWER_DIR)/case/bad.toml; \
	  if python3 scripts/bump_sources.py $$file --out $(POWER_DIR)/case/bad.toml > $(POWER_DIR)/case/bumps.txt; then \
	    echo "$$file passed and must fail"; exit 1; \
	  fi; \
	  grep -q "^bumps: FAIL: .*$$words" $(POWER_DIR)/case/bumps.txt || \
	    { echo "$$file failed for another reason:"; cat $(POWER_DIR)/case/bumps.txt; exit 1; }; \
	  test ! -e $(POWER_DIR)/case/bad.toml || { echo "$$file failed but wrote its sources"; exit 1; }; \
	  echo "$$file: $$(grep -m 1 "FAIL: .*$$words" $(POWER_DIR)/case/bumps.txt)"; \
	done

# IR PICTURE
# The drop of each tile copy is its own run's map plus the top run's drop at that copy.
# Both whole sign-off runs must have been made, the tile's first. The supply is the
# SS corner's.
IR_SUPPLY_V := 0.63
IR_TOP_DIR ?= $(SIGNOFF_OUT)/ecmp_classifier$(LEVEL_SUFFIX)/ir
IR_TILE_DIR ?= $(SIGNOFF_OUT)/bank_tile$(LEVEL_SUFFIX)/ir
IR_TOP_DEF ?= $(TOP_FLOW)/6_final.def
IR_TILE_DEF ?= $(TILE_FLOW)/6_final.def

# $(call ir_picture,TOP_DEF,TILE_DEF,TOP_IR,TILE_IR,SUPPLY,FOLDER) draws the picture and writes the summary.
ir_picture = $(KLAYOUT_PYTHON) scripts/ir_picture.py --top-def $(1) --tile-def $(2) --top-ir $(3) --tile-ir $(4) \
  --sources $(POWER_SOURCES) --top-limits $(call level_limits,ecmp_classifier) \
  --tile-limits $(call level_limits,bank_tile) --supply $(5) --png $(6)/ir_drop.png --summary $(6)/ir_drop.txt

ir-picture:
	@mkdir -p $(POWER_DIR)
	$(call ir_picture,$(IR_TOP_DEF),$(IR_TILE_DEF),$(IR_TOP_DIR),$(IR_TILE_DIR),$(IR_SUPPLY_V),$(POWER_DIR))

# The small inputs in tests/cases must pass, and each case replaces one of them and
# must fail with the words given after it. A supply below the VDD nodes must fail too.
IR_CASE_DIR := $(POWER_DIR)/case/ir
IR_CASES := \
  top/VDD.voltage.csv=ir_empty.voltage.csv:has.no.rows \
  tile/VSS.voltage.csv=ir_unparsable.voltage.csv:cannot.read \
  top/VDD.voltage.csv=ir_no_tile_row.voltage.csv:no.VDD.row.for.gen_tile.6..u_tile \
  top.def=ir_missing_tile.def:no.tile.gen_tile.5..u_tile \
  top/VSS.voltage.csv=:is.missing

ir_case = $(call ir_picture,$(IR_CASE_DIR)/top.def,tests/cases/ir_tile.def,$(IR_CASE_DIR)/top,$(IR_CASE_DIR)/tile,$(1),$(IR_CASE_DIR))

ir_case_inputs = rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)/top $(IR_CASE_DIR)/tile && \
  cp tests/cases/ir_top.def $(IR_CASE_DIR)/top.def && \
  for rail in VDD VSS; do \
    cp tests/cases/ir_top_$$rail.voltage.csv $(IR_CASE_DIR)/top/$$rail.voltage.csv; \
    cp tests/cases/ir_tile_$$rail.voltage.csv $(IR_CASE_DIR)/tile/$$rail.voltage.csv; \
  done

check-ir-picture:
	$(ir_case_inputs)
	$(call ir_case,$(IR_SUPPLY_V))
	if $(call ir_case,0.62) > $(IR_CASE_DIR)/case.txt; then echo "a supply of 0.62 V passed and must fail"; exit 1; fi
	grep 'FAIL: .*supply is wrong' $(IR_CASE_DIR)/case.txt
	for case in $(IR_CASES); do \
	  target=$${case%%=*}; rest=$${case#*=}; file=$${rest%%:*}; words=$${rest##*:}; \
	  $(ir_case_inputs); \
	  if [ -n "$$file" ]; then cp tests/cases/$$file $(IR_CASE_DIR)/$$target; else rm $(IR_CASE_DIR)/$$target; fi; \
	  if $(call ir_case,$(IR_SUPPLY_V)) > $(IR_CASE_DIR)/case.txt; then \
	    echo "$$target as $${file:-nothing} passed and must fail"; exit 1; \
	  fi; \
	  grep -q "^ir picture: FAIL: .*$$words" $(IR_CASE_DIR)/case.txt || \
	    { echo "$$target as $${file:-nothing} failed for another reason:"; cat $(IR_CASE_DIR)/case.txt; exit 1; }; \
	  echo "$$target as $${file:-nothing}: $$(cat $(IR_CASE_DIR)/case.txt)"; \
	done

CHECK_TARGETS += check-bump-sources check-ir-picture

clean::
	rm -rf $(POWER_DIR)

.PHONY: bump-sources check-bump-sources ir-picture check-ir-picture
