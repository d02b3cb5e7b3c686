# RESET HIT TRACE
# Each hand mutant of the search ports (tb/reset_hit/search_*.patch, in every tile and port) runs a
# core reset under a flood of one stored key. The trace prints the cycle of the first tile hit
# after the release and the cycle of the first kept key, and fails on a result hit.
RESET_HIT_DIR := $(BUILD)/reset_hit
RESET_HIT_MUTANTS := bitmap_active filter_pass
RESET_HIT_CELLS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

$(RESET_HIT_DIR)/%/bench.f: tb/reset_hit/search_%.patch tb/reset_hit/reset_hit_tb.sv design.json
	@mkdir -p $(@D)
	patch -s -o - rtl/tile/tile_search.sv $< > $(@D)/tile_search.sv
	sed -i 's/^module tile_search_mutant$$/module tile_search/' $(@D)/tile_search.sv
	python3 -c 'import json, sys; files = json.load(open("design.json"))["files"]; \
	  print("\n".join(sys.argv[1] if f == "rtl/tile/tile_search.sv" else f for f in files))' $(@D)/tile_search.sv > $@
	printf '%s\n' tb/mem_image_pkg.sv $(sort $(wildcard tb/macros/*.sv)) tb/reset_hit/reset_hit_tb.sv >> $@

$(RESET_HIT_DIR)/%/trace.log: $(RESET_HIT_DIR)/%/bench.f
	@test $(words $(RESET_HIT_CELLS)) -eq 1 || { echo "no single SEQ cell model under $(KIT_DIR)/verilog/stdcell"; exit 1; }
	$(call rtl_simulate,$<,reset_hit_tb,$@.part,,$(RESET_HIT_CELLS)) || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

trace-reset-hit: $(addprefix $(RESET_HIT_DIR)/,$(addsuffix /trace.log,$(RESET_HIT_MUTANTS)))
	@for log in $^; do echo "$$log:"; grep -e '^ *[0-9]' -e 'first tile hit' $$log; \
	  grep -q 'TRACE PASS' $$log || { echo "$$log: no TRACE PASS"; exit 1; }; done

# The unchanged RTL gives no tile hit after the release, so the same trace must fail there.
check-trace-reset-hit: tb/reset_hit/reset_hit_tb.sv design.json
	@mkdir -p $(RESET_HIT_DIR)/rtl
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(RESET_HIT_DIR)/rtl/bench.f
	printf '%s\n' tb/mem_image_pkg.sv $(sort $(wildcard tb/macros/*.sv)) tb/reset_hit/reset_hit_tb.sv >> $(RESET_HIT_DIR)/rtl/bench.f
	$(call rtl_simulate,$(RESET_HIT_DIR)/rtl/bench.f,reset_hit_tb,$(RESET_HIT_DIR)/rtl/trace.log,,$(RESET_HIT_CELLS))
	grep 'first tile hit in cycle 0' $(RESET_HIT_DIR)/rtl/trace.log
	grep -q 'TRACE FAIL' $(RESET_HIT_DIR)/rtl/trace.log

.PRECIOUS: $(RESET_HIT_DIR)/%/bench.f

CHECK_TARGETS += trace-reset-hit check-trace-reset-hit

clean::
	rm -rf $(RESET_HIT_DIR)

.PHONY: trace-reset-hit check-trace-reset-hit
