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

# CONTINUOUS INTEGRATION
# The README's test command. It builds both levels through placement, proves the placed
# tile equal to its RTL, holds both placements to the floorplan, runs the early sign-off
# of both levels and the function checks, and sees each of the project's own checks fail
# on its bad input.
CI_TARGETS := cells check-cell-list check-cell-report synth-tile synth-top equiv-tile \
  flow-place floorplan-check floorplan-check-case equiv-tile-placed check-equiv-tile-placed \
  early-tile early-top function-top function-tile
CI_TARGETS += $(foreach level,bank_tile ecmp_classifier,cell-report-placed-$(level))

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

.PHONY: ci function-tile function-top
