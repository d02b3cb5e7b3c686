# FUNCTION CHECKS
# The sign-off command runs the bench on the RTL at each level. Mutants are drawn at the top
# alone, whose RTL holds the tile's too, because one draw takes about 17 minutes. A run with
# --only is never better than PARTIAL; a failed item that is not listed in signoff/pending
# fails the target.
FUNCTION_CHECKS_bank_tile ?= lock,design,bench,coverage
FUNCTION_CHECKS_ecmp_classifier ?= lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 4

function_inputs = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]+d["bench"]["files"]))' $(EARLY_DESIGN_$(1))) \
  $(wildcard tb/macros/*.sv) signoff/$(1).toml signoff/$(1).limits.toml signoff/pending $(EARLY_DESIGN_$(1))

define function_rules
$(SIGNOFF_OUT)/function_$(1).sha256: $(call function_inputs,$(1)) FORCE
	$$(call content_hash,$(call function_inputs,$(1)),$(FUNCTION_CHECKS_$(1)) $(SIGNOFF_VERSION))

$(SIGNOFF_OUT)/function_$(1).passed: $(SIGNOFF_OUT)/function_$(1).sha256
	rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml --only $(FUNCTION_CHECKS_$(1)) -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function_$(1) \
	  | tee $(SIGNOFF_OUT)/function_$(1).log
	tail -n 1 $(SIGNOFF_OUT)/function_$(1).log | grep -q '^SIGNOFF PARTIAL '
	touch $$@
endef

$(foreach level,bank_tile ecmp_classifier,$(eval $(call function_rules,$(level))))

function-tile: $(SIGNOFF_OUT)/function_bank_tile.passed
function-top: $(SIGNOFF_OUT)/function_ecmp_classifier.passed

# WHOLE SIGN-OFF
# Every level is rebuilt to its GDS and views, the tile is signed off before the top,
# whose levels check reads the tile's run, and the project's own reports follow. A
# level whose run ends OPEN has every failure on the pending list; FAIL or ERROR stops.
SIGNOFF_CORES ?= 12

define whole_signoff
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) | tee $(SIGNOFF_OUT)/$(1).log
	tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -q '^SIGNOFF \(PASS\|OPEN\) '
endef

signoff-tile: flow-tile-final flow-tile-views
	@mkdir -p $(SIGNOFF_OUT)
	$(call whole_signoff,bank_tile)

signoff-top: flow-top-final flow-tile-views
	@mkdir -p $(SIGNOFF_OUT)
	$(call whole_signoff,ecmp_classifier)

SIGNOFF_REPORTS := flat-timing layout-report-tile layout-report-top scan-shift-tile scan-shift-top \
  xcheck-tile xcheck-top gate-workload-top ir-picture cell-report-final-bank_tile \
  cell-report-final-ecmp_classifier handoff check-handoff-sdc handoff-read pin-map

signoff:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory $(SIGNOFF_REPORTS)
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/bank_tile.log $(SIGNOFF_OUT)/ecmp_classifier.log

cell-report-final-%: $(FLOW_DIR)/%/6_final.def $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report LEVEL=$* CELL_REPORT_INPUT=$(FLOW_DIR)/$*/6_final.def

# CONTINUOUS INTEGRATION
# The README's test command. It builds both levels to their GDS, proves the placed tile
# equal to its RTL, holds both placements to the floorplan, runs the early sign-off of
# both levels and the function checks with coverage, runs the project's own scan shift,
# reset, workload, flat timing and layout reports on the final layouts, builds the hand-off
# folders and compares and reads their constraints, and sees each of the project's own
# checks fail on its bad input.
CI_TARGETS := cells check-cell-list check-cell-report synth-tile synth-top equiv-tile \
  flow-place floorplan-check floorplan-check-case equiv-tile-placed check-equiv-tile-placed \
  early-tile early-top function-top function-tile
CI_TARGETS += $(foreach level,bank_tile ecmp_classifier,cell-report-placed-$(level))
CI_TARGETS += flow-tile-final flow-top-final check-gds-merge $(foreach level,bank_tile ecmp_classifier,cell-report-final-$(level)) \
  scan-shift-tile scan-shift-top xcheck-tile xcheck-top check-scan-shift check-xcheck \
  gate-workload-top check-gate-workload flat-timing check-flat-timing layout-report-tile layout-report-top \
  check-layout-report check-bump-sources check-ir-picture handoff check-handoff-sdc check-handoff-sdc-case \
  handoff-read check-handoff-read check-pin-map check-drc-draws

cell-report-placed-%: $(FLOW_DIR)/%/4_place.odb $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report LEVEL=$* CELL_REPORT_INPUT=$(FLOW_DIR)/$*/4_place.def

ci:
	for target in $(CI_TARGETS); do \
	  echo "== $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || { echo "CI FAILED at $$target"; exit 1; }; \
	  echo "== $$target took $$(( $$(date +%s) - start )) s"; \
	done
	echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

.PHONY: ci function-tile function-top signoff signoff-tile signoff-top
