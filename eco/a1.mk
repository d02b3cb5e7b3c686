# REVISION A1
# The metal-only revision of the A0 top is made and checked by a make of its own with
# ECO_NAME=a1, which points the ECO folder at $(BUILD)/a1 and its layout step at the
# spare cells. The A0 base is built first, because A1 starts from its routed top.
ifneq ($(BASE),)
ifeq ($(ECO_NAME),a1)

# BIT PHASE ON THE NETLIST
# The bench's stash_high run on the final A1 netlist, with the A0 tile's.
A1_GATE_PLUSARGS := +test=stash_high

$(GATE_DIR)/$(ECO_GATE)/stash-high-top.passed: $(eco_gate_inputs)
	@rm -f $@
	$(call gate_filelist,$(@D)/stash-high-top.f,$(ECO_WORKLOAD_LIST),$(ECO_FLOW)/6_final.v $(GATE_NETLIST_bank_tile))
	status=0; \
	$(call gate_simulate,$(@D)/stash-high-top.f,ecmp_classifier_tb,$(@D)/stash-high-top.log,,$(A1_GATE_PLUSARGS) $(GATE_BENCH_PLUSARGS)) \
	  || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/stash-high-top.log; then \
	  echo "gate stash high: FAIL exit code $$status"; grep -m 3 '^ERROR' $(@D)/stash-high-top.log || tail -n 3 $(@D)/stash-high-top.log; \
	  exit 1; \
	fi
	grep -m 1 '^BENCH PASS' $(@D)/stash-high-top.log
	@touch $@

gate-stash-high-a1: $(GATE_DIR)/$(ECO_GATE)/stash-high-top.passed

# FLOORPLAN
# A1 keeps every cell of A0 in place, so the final database is held to the floorplan.
floorplan-check-a1: $(ECO_FLOW)/6_final.odb
	$(call floorplan_check,ecmp_classifier,$<)

# RUN
A1_REPORTS := flat-timing-eco layout-report-eco cell-report-final-eco hold-classes-eco scan-shift-eco xcheck-eco \
  gate-workload-eco gate-starve-eco gate-built-eco gate-stash-high-a1 ir-picture-eco pin-map-eco floorplan-check-a1 \
  eco-equiv check-eco-equiv eco-equiv-synth check-eco-equiv-synth spare-report-a1 mask-list $(A1_CHECK_TARGETS)

a1-flow: eco eco-views eco-picture

a1-signoff:
	$(MAKE) --no-print-directory a1-flow
	$(MAKE) --no-print-directory signoff-eco ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory $(A1_REPORTS)
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$(ECO_LEVEL)_a1.log

.PHONY: gate-stash-high-a1 floorplan-check-a1 a1-flow a1-signoff

else

a1-%:
	$(MAKE) --no-print-directory ECO_NAME=a1 a1-$*

endif
endif
