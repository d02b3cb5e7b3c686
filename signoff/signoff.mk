# FUNCTION CHECKS
# The sign-off command runs the bench on the RTL at each level. Mutants are drawn at the top
# alone, whose RTL holds the tile's too, because one draw takes about 17 minutes. A run with
# --only is never better than PARTIAL; a failed item that is not listed in signoff/pending
# fails the target.
FUNCTION_CHECKS_bank_tile ?= lock,design,bench,coverage
FUNCTION_CHECKS_ecmp_classifier ?= lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 4

function_inputs = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]+d["bench"]["files"]))' $(EARLY_DESIGN_$(1))) \
  $(wildcard tb/macros/*.sv) $(call level_config,$(1)) $(call level_limits,$(1)) signoff/pending $(EARLY_DESIGN_$(1))

define function_rules
$(SIGNOFF_OUT)/function_$(1).sha256: $(call function_inputs,$(1)) FORCE
	$$(call content_hash,$(call function_inputs,$(1)),$(FUNCTION_CHECKS_$(1)) $(SIGNOFF_VERSION))

$(SIGNOFF_OUT)/function_$(1).passed: $(SIGNOFF_OUT)/function_$(1).sha256
	rm -f $$@
	$(SIGNOFF) run $(call level_config,$(1)) --only $(FUNCTION_CHECKS_$(1)) -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function_$(1) \
	  | tee $(SIGNOFF_OUT)/function_$(1).log
	tail -n 1 $(SIGNOFF_OUT)/function_$(1).log | grep -q '^SIGNOFF PARTIAL '
	touch $$@
endef

$(foreach level,bank_tile ecmp_classifier,$(eval $(call function_rules,$(level))))

function-tile: $(SIGNOFF_OUT)/function_bank_tile.passed
function-top: $(SIGNOFF_OUT)/function_ecmp_classifier.passed

# PATCHED SOURCES
# The tops of releases 1.1, 2.0 and 2.1 are built from one source set, the 1.0 sources with
# the time-out patch, and A1 adds its own patch. The grade's copy of the time-out set and
# A1's copy are each benched after their patch step, A1, the top that ships, with mutants
# and the time-out set with coverage alone. The patched files are hashed once the patch
# step has written them.
FUNCTION_CHECKS_ecmp_classifier_1200 ?= lock,design,bench,coverage
FUNCTION_CHECKS_ecmp_classifier_a1 ?= lock,design,bench,coverage,mutants
FUNCTION_DESIGN_ecmp_classifier_1200 := designs/ecmp_classifier_1200.json
FUNCTION_DESIGN_ecmp_classifier_a1 := designs/ecmp_classifier_a1.json

patched_function_files = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]+d["bench"]["files"]))' \
  $(FUNCTION_DESIGN_$(1))) $(wildcard tb/macros/*.sv)
patched_function_configs = signoff/$(1).toml signoff/ecmp_classifier_1200.limits.toml signoff/ecmp_classifier_power.toml \
  signoff/pending $(FUNCTION_DESIGN_$(1))

define patched_function_rules
$(SIGNOFF_OUT)/function_$(1).sha256: $(call patched_function_configs,$(1)) FORCE
	$$(call content_hash,$(call patched_function_files,$(1)) $(call patched_function_configs,$(1)),$(FUNCTION_CHECKS_$(1)) $(SIGNOFF_VERSION))

$(SIGNOFF_OUT)/function_$(1).passed: $(SIGNOFF_OUT)/function_$(1).sha256
	rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml --only $(FUNCTION_CHECKS_$(1)) -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function_$(1) \
	  | tee $(SIGNOFF_OUT)/function_$(1).log
	tail -n 1 $(SIGNOFF_OUT)/function_$(1).log | grep -q '^SIGNOFF PARTIAL '
	touch $$@
endef

$(foreach level,ecmp_classifier_1200 ecmp_classifier_a1,$(eval $(call patched_function_rules,$(level))))

function-grade:
	$(MAKE) --no-print-directory GRADE=1200 eco-patch
	$(MAKE) --no-print-directory $(SIGNOFF_OUT)/function_ecmp_classifier_1200.passed

function-a1:
	$(MAKE) --no-print-directory BASE=a0 ECO_NAME=a1 eco-patch
	$(MAKE) --no-print-directory $(SIGNOFF_OUT)/function_ecmp_classifier_a1.passed

# WHOLE SIGN-OFF
# Every level is rebuilt to its GDS and views, the tile is signed off before the top,
# whose levels check reads the tile's run, and the project's own reports follow. A
# level whose run ends OPEN has every failure on the pending list; FAIL or ERROR stops.
SIGNOFF_CORES ?= 12

# --release applies the release bars, where nothing may stay open; --record writes the
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

define whole_signoff
	$(SIGNOFF) run $(call level_config,$(1)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1)$(LEVEL_SUFFIX) \
	  | tee $(SIGNOFF_OUT)/$(1)$(LEVEL_SUFFIX).log
	tail -n 1 $(SIGNOFF_OUT)/$(1)$(LEVEL_SUFFIX).log | grep -q '^SIGNOFF \(PASS\|OPEN\) '
endef

signoff-tile: flow-tile-final flow-tile-views
	@mkdir -p $(SIGNOFF_OUT)
	$(call whole_signoff,bank_tile)

signoff-top: flow-top-final flow-tile-views
	@mkdir -p $(SIGNOFF_OUT)
	$(call whole_signoff,ecmp_classifier)

SIGNOFF_REPORTS = flat-timing layout-report-tile layout-report-top scan-shift-tile scan-shift-top \
  xcheck-tile xcheck-top gate-workload-top ir-picture floorplan-check-top \
  $(foreach level,bank_tile ecmp_classifier,cell-report-final-$(level)) cell-report-placed-ecmp_classifier \
  hold-classes $(PROOF_TARGETS) prove-reset-keep-eco handoff check-handoff-sdc handoff-read pin-map check-handoff-sdc-case check-handoff-read

# The release 1.0 levels first, then the functional ECO of the top on the routed 1.0
# database, its own sign-off under the same flags and the checks on the ECO layout, then
# each speed grade of release 2.0 in its own build, and last the A0 base of release 2.1 with
# its metal-only revision A1.
signoff:
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory $(SIGNOFF_REPORTS) HANDOFF_RELEASE=1.0
	$(MAKE) --no-print-directory signoff-eco ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory $(ECO_REPORTS)
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory base-signoff
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/bank_tile.log $(SIGNOFF_OUT)/ecmp_classifier.log $(SIGNOFF_OUT)/ecmp_classifier_eco.log \
	  $(foreach grade,$(GRADES),$(BUILD)/grade_$(grade)/signoff/bank_tile_$(grade).log \
	    $(BUILD)/grade_$(grade)/signoff/ecmp_classifier_$(grade).log) \
	  $(BUILD)/a0/signoff/bank_tile_a0.log $(BUILD)/a0/signoff/ecmp_classifier_a0.log \
	  $(BUILD)/a0/signoff/ecmp_classifier_a1.log

cell-report-final-%: $(FLOW_DIR)/%/6_final.def $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report LEVEL=$* CELL_REPORT_INPUT=$(FLOW_DIR)/$*/6_final.def

cell-report-placed-%: $(FLOW_DIR)/%/4_place.odb $(CELL_LISTS)
	$(MAKE) --no-print-directory cell-report LEVEL=$* CELL_REPORT_INPUT=$(FLOW_DIR)/$*/4_place.def

# CONTINUOUS INTEGRATION
# The README's test command. The parts run side by side, each one target after another
# into its own log in build/ci, and they build no file in common, so they can't race on
# one. Each patched source set is benched in the part that patches it. The layout part takes the tile on through scan stitching and its clock tree only
# for the placed views and the check cases. Every check in CHECK_TARGETS runs there, so
# it must take its input from what this part builds. Routing, GDS and the checks on the
# final layouts run in make signoff alone.
CI_DIR := $(BUILD)/ci
CI_PARTS := function-top function-tile layout grade proofs base
CI_TARGETS_function-top := function-top
CI_TARGETS_function-tile := function-tile
CI_TARGETS_grade := grade-early function-grade
CI_TARGETS_base := base-early function-a1
CI_TARGETS_proofs = $(PROOF_TARGETS)
CI_TARGETS_layout = cells synth-tile synth-top flow-tile-place floorplan-check-tile cell-report-placed-bank_tile \
  equiv-tile-placed early-tile flow-tile-cts flow-tile-placed-views early-top $(CHECK_TARGETS)

# $(call ci_part,PART) runs one part and writes its verdict line.
ci_part = { start=$$(date +%s); verdict=passed; \
  for target in $(CI_TARGETS_$(1)); do \
    echo "== $$target" >> $(CI_DIR)/$(1).log; \
    target_start=$$(date +%s); \
    if ! $(MAKE) --no-print-directory $$target >> $(CI_DIR)/$(1).log 2>&1; then verdict="FAILED at $$target"; break; fi; \
    echo "== $$target took $$(( $$(date +%s) - target_start )) s" >> $(CI_DIR)/$(1).log; \
  done; \
  echo "$(1): $$verdict, $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$(1).verdict; }

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: parts $(CI_PARTS) side by side, logs in $(CI_DIR)"
	@start=$$(date +%s); \
	$(foreach part,$(CI_PARTS),$(call ci_part,$(part)) &) wait; \
	for part in $(CI_PARTS); do \
	  grep -s '^== .* took' $(CI_DIR)/$$part.log | sed "s/^== /$$part: /" || true; \
	done; \
	passed=$$(cat $(CI_DIR)/*.log | grep -c '^== .* took' || true); \
	failed=0; \
	for part in $(CI_PARTS); do \
	  verdict=$$(cat $(CI_DIR)/$$part.verdict 2>/dev/null || echo "$$part: FAILED without a verdict"); \
	  echo "$$verdict"; \
	  case "$$verdict" in \
	    *": passed, "*) ;; \
	    *) failed=$$(( failed + 1 )); echo "-- last lines of $(CI_DIR)/$$part.log"; tail -n 30 $(CI_DIR)/$$part.log || true ;; \
	  esac; \
	done; \
	total=$(words $(foreach part,$(CI_PARTS),$(CI_TARGETS_$(part)))); \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed, $$(( total - passed - failed )) skipped"; \
	[ $$failed -eq 0 ]

clean::
	rm -rf $(CI_DIR)

.PHONY: ci function-tile function-top function-grade function-a1 signoff signoff-tile signoff-top
