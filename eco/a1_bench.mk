# BAD RTL CASES OF THE A1 BENCH
# Each patch tests/cases/a1_*.patch cuts one term of STATUS bit 12 in a copy of the A1
# sources, and the bench's stash_high run must then fail with an error that holds the words
# given after the patch's name. Only that run prints them. The copy as patched must pass the
# same run first, so that a case cannot fail for a fault of the bench alone.
ifneq ($(BASE),)
ifeq ($(ECO_NAME),a1)

A1_DIR ?= $(BUILD)/a1
A1_SOURCE ?= $(A1_DIR)/src
A1_DESIGN ?= designs/ecmp_classifier_a1.json
A1_CASE_DIR := $(A1_DIR)/bench_cases
A1_BENCH_PLUSARGS := +test=stash_high

A1_BENCH_CASES := \
  a1_threshold_9.patch:stash.high,.9.stash.entries..STATUS.bit.12.reads.1 \
  a1_threshold_11.patch:stash.high,.10.stash.entries..STATUS.bit.12.reads.0 \
  a1_clear_ignored.patch:stash.high,.write.of.1.with.9.stash.entries..STATUS.bit.12.reads.1 \
  a1_clear_wins.patch:stash.high,.write.of.1.in.the.last.cycle.with.10.stash.entries \
  a1_reset_ignored.patch:stash.high,.first.read.after.a.core.reset \
  a1_read_term_missing.patch:stash.high,.11.stash.entries..STATUS.bit.12.reads.0

# The design's sources and bench as listed, then the macro models. Every path must lie in
# the A1 copy, because each case swaps that folder for its own.
$(A1_CASE_DIR)/bench.f: $(A1_DESIGN) $(A1_DIR)/patched
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + design["bench"]["files"]))' $< > $@.sources
	@if grep -v '^$(A1_SOURCE)/' $@.sources; then echo "$< lists files outside $(A1_SOURCE)"; exit 1; fi
	grep -q '^$(A1_SOURCE)/rtl/top/reg_file.sv$$' $@.sources
	{ cat $@.sources; printf '%s\n' $(sort $(wildcard tb/macros/*.sv)); } > $@
	xargs ls < $@ > /dev/null

# $(call a1_bench_run,LIST,LOG) runs the stash_high run and leaves its exit code in status.
a1_bench_run = status=0; \
  $(call rtl_simulate,$(1),ecmp_classifier_tb,$(2),$(A1_BENCH_PLUSARGS),$(KIT_SEQ_MODELS)) || status=$$?

check-a1-bench-cases: $(A1_CASE_DIR)/bench.f
	@test $(words $(KIT_SEQ_MODELS)) -eq 1 || { echo "no single SEQ cell model in the kit"; exit 1; }
	$(call a1_bench_run,$<,$(A1_CASE_DIR)/clean.log); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(A1_CASE_DIR)/clean.log; then \
	  echo "$(A1_SOURCE) failed the stash_high run, exit code $$status:"; \
	  grep -m 3 '^ERROR' $(A1_CASE_DIR)/clean.log || tail -n 3 $(A1_CASE_DIR)/clean.log; exit 1; \
	fi
	for case in $(A1_BENCH_CASES); do \
	  IFS=: read -r file words <<< "$$case"; name=$${file%.patch}; log=$(A1_CASE_DIR)/$$name.log; \
	  rm -rf $(A1_CASE_DIR)/$$name $$log; mkdir -p $(A1_CASE_DIR)/$$name; \
	  cp -a $(A1_SOURCE)/. $(A1_CASE_DIR)/$$name/; \
	  patch -d $(A1_CASE_DIR)/$$name -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	    < tests/cases/$$file > /dev/null || { echo "tests/cases/$$file does not apply to $(A1_SOURCE)"; exit 1; }; \
	  sed "s|^$(A1_SOURCE)/|$(A1_CASE_DIR)/$$name/|" $< > $(A1_CASE_DIR)/$$name.f; \
	  $(call a1_bench_run,$(A1_CASE_DIR)/$$name.f,$$log); \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "tests/cases/$$file: the stash_high run passed and must fail, exit code $$status"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $$log && grep -q "^ERROR .*$$words" $$log || \
	    { echo "tests/cases/$$file failed for another reason, exit code $$status:"; \
	      grep -m 3 '^ERROR' $$log || tail -n 3 $$log; exit 1; }; \
	  echo "tests/cases/$$file: $$(grep -m 1 "^ERROR .*$$words" $$log)"; \
	done

else

# The A1 copy has its rule in the make of the revision alone.
check-a1-bench-cases:
	$(MAKE) --no-print-directory ECO_NAME=a1 check-a1-bench-cases

endif

CHECK_TARGETS += check-a1-bench-cases

.PHONY: check-a1-bench-cases

endif
