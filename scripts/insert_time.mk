# INSERT TIME
# The bench's insert and workload runs, both preloaded to 90% and under random searches, are
# repeated over SEEDS seeds, INSERT_JOBS runs at a time, and every insert's STATUS line is
# collected into build/insert/distribution.txt. Every run is redone on each call, and 200 seeds
# take about six minutes. Not part of CI. INSERT_DESIGN names the design file whose sources
# and bench are run.
INSERT_DIR ?= $(BUILD)/insert
INSERT_DESIGN ?= design.json
INSERT_TESTS := insert workload
SEEDS ?= 200
INSERT_JOBS ?= 3
INSERT_LIMIT := 512
INSERT_PLUSARGS ?=
INSERT_RUNS = $(foreach test,$(INSERT_TESTS),$(foreach seed,$(shell seq 1 $(SEEDS)),$(INSERT_DIR)/runs/$(test)-$(seed).log))
KIT_SEQ_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

# BENCH FILE LIST
# The design's sources, then the bench's, then the SRAM models, which use the bench's preload package.
$(INSERT_DIR)/bench.f: $(INSERT_DESIGN) scripts/insert_time.mk
	@mkdir -p $(@D)
	@test $(words $(KIT_SEQ_MODELS)) -eq 1 || { echo "no single SEQ cell model under $(KIT_DIR)/verilog/stdcell"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + design["bench"]["files"] + sys.argv[2:]))' $(INSERT_DESIGN) $(sort $(wildcard tb/macros/*.sv)) > $@

# ONE RUN
# The run's name is TEST-SEED. A run always leaves its log, ended by the simulator's exit code,
# so that the collection judges every seed.
$(INSERT_DIR)/runs/%.log: $(INSERT_DIR)/bench.f
	@mkdir -p $(@D)
	@echo "bench run $*"
	@status=0; $(call rtl_simulate,$<,ecmp_classifier_tb,$@.part,+test=$(word 1,$(subst -, ,$*)) \
	  +seed=$(word 2,$(subst -, ,$*)) +insert_lines $(INSERT_PLUSARGS),$(KIT_SEQ_MODELS)) || status=$$?; \
	  echo "simulator exit $$status" >> $@.part; mv $@.part $@

insert-distribution: $(INSERT_DIR)/bench.f
	rm -rf $(INSERT_DIR)/runs
	@echo "$(words $(INSERT_RUNS)) bench runs, $(INSERT_JOBS) at a time"
	@$(MAKE) --no-print-directory -j $(INSERT_JOBS) $(INSERT_RUNS)
	python3 scripts/insert_time.py $(INSERT_DIR)/runs/*.log --expect $(words $(INSERT_RUNS)) --limit $(INSERT_LIMIT) \
	  --out $(INSERT_DIR)/distribution.txt

# BAD INPUTS
# Each case must fail with the words given after its name in the output.
INSERT_TIME_CASES := \
  insert_over_limit.txt:more.than.512 \
  insert_run_failed.txt:simulator.exit.1 \
  insert_unparsed.txt:unparsed \
  insert_none.txt:no.insert

check-insert-time:
	@mkdir -p $(INSERT_DIR)
	for case in $(INSERT_TIME_CASES); do \
	  file=tests/cases/$${case%%:*}; words=$${case##*:}; \
	  if python3 scripts/insert_time.py $$file --expect 1 --limit $(INSERT_LIMIT) > $(INSERT_DIR)/case.txt; then \
	    echo "$$file passed and must fail"; exit 1; \
	  fi; \
	  tail -n 1 $(INSERT_DIR)/case.txt | grep -q 'FAIL' && grep -q "$$words" $(INSERT_DIR)/case.txt || \
	    { echo "$$file failed for another reason:"; cat $(INSERT_DIR)/case.txt; exit 1; }; \
	  echo "$$file: $$(tail -n 1 $(INSERT_DIR)/case.txt)"; \
	done
	python3 scripts/insert_time.py tests/cases/insert_clean.txt --expect 1 --limit $(INSERT_LIMIT) | tail -n 1

CHECK_TARGETS += check-insert-time

.PHONY: insert-distribution check-insert-time
