# BAD RTL CASES OF THE BENCH
# Each patch cuts one piece of the RTL in a copy under the build folder, and the named run of
# the bench must then fail with an error that holds the given words. The patches apply to the
# release 1.0 sources, which the time-out patch leaves unchanged in these places.
RTL_CASE_DIR := $(BUILD)/cases/rtl
RTL_CASES := reg_ack_in_core_reset.patch:reset_core:acknowledged.at.*before.the.release \
  range_low_bit.patch:corners:gave.hit.1.*expected.0 \
  held_bitmap_after_write.patch:corners:gave.hit.0.*expected.1 \
  held_pass_position1.patch:corners:under.keys.that.miss.the.Bloom.filter \
  counter_bit91_tile7.patch:bloom:gave.hit.0.*expected.1

$(RTL_CASE_DIR)/bench.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import glob, json; design = json.load(open("design.json")); \
	  bench = design["bench"]["files"]; \
	  print("\n".join(design["files"] + bench[:1] + sorted(glob.glob("tb/macros/*.sv")) + bench[1:]))' > $@

check-bench-rtl-cases: $(RTL_CASE_DIR)/bench.f
	@test $(words $(KIT_SEQ_MODELS)) -eq 1 || { echo "no single SEQ cell model in the kit"; exit 1; }
	for case in $(RTL_CASES); do \
	  IFS=: read -r file run words <<< "$$case"; name=$${file%.patch}; \
	  rm -rf $(RTL_CASE_DIR)/$$name; mkdir -p $(RTL_CASE_DIR)/$$name; cp -a rtl $(RTL_CASE_DIR)/$$name/; \
	  patch -d $(RTL_CASE_DIR)/$$name -p1 --batch --forward --no-backup-if-mismatch -r - < tests/cases/$$file > /dev/null || \
	    { echo "tests/cases/$$file does not apply to rtl/"; exit 1; }; \
	  sed "s#^rtl/#$(RTL_CASE_DIR)/$$name/rtl/#" $(RTL_CASE_DIR)/bench.f > $(RTL_CASE_DIR)/$$name.f; \
	  status=0; \
	  $(call rtl_simulate,$(RTL_CASE_DIR)/$$name.f,ecmp_classifier_tb,$(RTL_CASE_DIR)/$$name.log,+test=$$run,$(KIT_SEQ_MODELS)) || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $(RTL_CASE_DIR)/$$name.log; then \
	    echo "tests/cases/$$file: the $$run run did not fail, exit code $$status"; exit 1; \
	  fi; \
	  grep -q "^ERROR .*$$words" $(RTL_CASE_DIR)/$$name.log || \
	    { echo "tests/cases/$$file: the $$run run failed for another reason:"; grep -m 3 '^ERROR' $(RTL_CASE_DIR)/$$name.log; exit 1; }; \
	  echo "tests/cases/$$file ($$run): $$(grep -c '^ERROR' $(RTL_CASE_DIR)/$$name.log) errors, $$(grep -m 1 "^ERROR .*$$words" $(RTL_CASE_DIR)/$$name.log)"; \
	done

CHECK_TARGETS += check-bench-rtl-cases

.PHONY: check-bench-rtl-cases
