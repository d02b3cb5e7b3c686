# FUNCTIONAL ECO
# A change after release 1.0 comes as patches in eco/, applied to a copy of rtl/, tb/ and
# model/ in build/eco/src. The top is synthesized again from the copy, and the routed 1.0
# database of the top is edited to match, so that every 1.0 stage keeps its inputs.
# ECO_NAME=a1 makes the metal-only revision A1 of the A0 top (BASE=a0) in its own folder,
# from the time-out patch and its own, on the A0 top's spare cells.
ECO_NAME ?= eco
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_PATCHES_eco := eco/timeout.patch
ECO_PATCHES_a1 := eco/timeout.patch eco/a1_stash_high.patch
ECO_PATCHES ?= $(ECO_PATCHES_$(ECO_NAME))
ECO_SOURCE := $(ECO_DIR)/src
ECO_TREES := rtl tb model
ECO_SYNTH := $(ECO_DIR)/synth
ECO_FLOW := $(ECO_DIR)/flow
ECO_LEVEL := ecmp_classifier

# PATCH
# The copy is made again whenever a patch or a source changes. A patch may not touch the
# tile's sources, because only the top is edited.
eco_tree_files = $(sort $(shell find $(ECO_TREES) -type f))

$(ECO_DIR)/patch.sha256: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/ (ECO_PATCHES is empty)"; exit 1; }
	$(call content_hash,$(ECO_PATCHES) $(eco_tree_files),$(ECO_PATCHES))

$(ECO_DIR)/patched: $(ECO_DIR)/patch.sha256
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -a $(ECO_TREES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch -r - < $$patch || \
	    { echo "$$patch does not apply to rtl/, tb/ and model/"; exit 1; }; \
	done
	for file in $(SYNTH_RTL_bank_tile); do \
	  cmp -s $$file $(ECO_SOURCE)/$$file || { echo "the patch changes $$file, which the tile is built from"; exit 1; }; \
	done
	for tree in $(ECO_TREES); do diff -rq $$tree $(ECO_SOURCE)/$$tree || true; done | sed 's/^/eco: /' > $@
	test -s $@ || { echo "the patches change nothing"; rm -f $@; exit 1; }
	cat $@

# The patched top's sources, in the order that the 1.0 synthesis reads them. They are
# listed when a recipe runs, so that a patch may add a file.
eco_listing = $(sort $(shell cd $(ECO_SOURCE) 2>/dev/null && ls $(1)))
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL_PACKAGE) $(call eco_listing,rtl/lib/*.sv) $(call eco_listing,rtl/top/*.sv) \
  $(if $(filter rtl,$(TILE_MODEL)),rtl/tile/bank_tile.sv))

# SYNTHESIS
# The top's own recipe and constraints on the patched sources. The override is private,
# so that no prerequisite is ever built from the patched RTL.
$(ECO_SYNTH)/inputs.sha256 $(ECO_SYNTH)/synth.v $(ECO_SYNTH)/cell_report.txt: private SYNTH_RTL_$(ECO_LEVEL) = $(ECO_RTL)

$(ECO_SYNTH)/inputs.sha256: $(ECO_DIR)/patched $(CELL_LISTS) FORCE
	$(call content_hash,$(call synth_inputs,$(ECO_LEVEL)),$(call synth_options,$(ECO_LEVEL)))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256
	$(call synthesize,$(ECO_LEVEL))

$(ECO_SYNTH)/cell_report.txt: $(ECO_SYNTH)/synth.v $(CELL_LISTS)
	python3 scripts/cell_report.py $(@D)/synth_hier.v --cells $(CELLS_DIR)/cells.tsv --level $(ECO_LEVEL) \
	  --slvt-limit $(SLVT_LIMIT) $(addprefix --macro ,$(REPORT_MACROS)) --units --out $@

eco-patch: $(ECO_DIR)/patched
eco-synth: $(ECO_SYNTH)/cell_report.txt

.PHONY: eco-patch eco-synth

# NETLIST DIFFERENCE
# The routed 1.0 netlist against the new synthesis. Endpoints of modules that the patch
# does not change are left as they are, since their logic can differ in structure alone.
ECO_START := $(TOP_FLOW)/6_final
ECO_LEFS = $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TILE_VIEWS)/bank_tile.lef
ECO_LAYOUT_CELLS := scan_lockup_*
eco_scope = $(sort $(foreach file,$(filter rtl/%.sv,$(shell sed -n 's/^eco: Files \([^ ]*\) and .*/\1/p' $(ECO_DIR)/patched)),$(basename $(notdir $(file)))))
eco_diff_inputs = scripts/eco_diff.py $(ECO_START).v $(ECO_SYNTH)/synth.v $(ECO_LEFS) $(KIT_SS_LIBS) $(ECO_DIR)/patched

$(ECO_DIR)/diff.sha256: $(eco_diff_inputs) FORCE
	$(call content_hash,$(eco_diff_inputs),$(ECO_LAYOUT_CELLS))

$(ECO_DIR)/edit.txt: $(ECO_DIR)/diff.sha256
	python3 scripts/eco_diff.py --routed $(ECO_START).v --new $(ECO_SYNTH)/synth.v $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --liberty ,$(KIT_SS_LIBS)) $(addprefix --layout-cells ,$(ECO_LAYOUT_CELLS)) \
	  --hier $(ECO_SYNTH)/synth_hier.v $(addprefix --scope ,$(eco_scope)) --out $@ --summary $(ECO_DIR)/diff.txt

# LAYOUT
# The edit goes into the routed 1.0 database, and the new cells are placed and routed
# with every other cell locked. The ECO folder takes the flow's stage names, so that the
# 1.0 finish stage runs on it unchanged: fill check, router check, netlist, extraction
# and timing at both corners.
eco_environment = PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(ECO_FLOW) CELLS_DIR=$(CELLS_DIR) SDC=$(FLOW_SDC_$(ECO_LEVEL)) \
  TILE_VIEWS=$(TILE_VIEWS) START_DATABASE=$(ECO_START).odb EDIT=$(ECO_DIR)/edit.txt

# $(call eco_run,SCRIPT,LOG,ENVIRONMENT)
define eco_run
	@test -n "$(PNR)" || { echo "PNR, the layout command, is not set"; exit 1; }
	@mkdir -p $(ECO_FLOW)
	$(eco_environment) $(3) $(PNR) -no_init -threads $(FLOW_THREADS) -exit flow/$(ECO_LEVEL)/$(1).tcl \
	  > $(ECO_FLOW)/$(2).log 2>&1 || { tail -n 30 $(ECO_FLOW)/$(2).log; exit 1; }
	@grep -h '^flow:' $(ECO_FLOW)/$(2).log || true
endef

eco_stage_inputs = flow/$(ECO_LEVEL)/eco.tcl $(call flow_common,$(ECO_LEVEL)) $(CELLS_DIR)/dont_use.txt $(ECO_START).odb \
  $(ECO_DIR)/edit.txt $(FLOW_BLOCK_FILES_$(ECO_LEVEL)) $(FLOW_SDC_$(ECO_LEVEL))
eco_finish_inputs = flow/$(ECO_LEVEL)/finish.tcl $(call flow_common,$(ECO_LEVEL)) $(CELLS_DIR)/dont_use.txt \
  $(ECO_FLOW)/5_2_route.odb $(FLOW_BLOCK_FILES_$(ECO_LEVEL)) $(FLOW_SDC_$(ECO_LEVEL))

ifeq ($(ECO_NAME),a1)

# SPARE CELLS
# A1 takes no cell from synthesis: the edit joins spares of the routed A0 top to its nets,
# as the mapping file lists them, and routes the changed nets alone.
ECO_SPARE_EDIT := eco/a1_stash_high.spares
eco_stage_inputs = flow/$(ECO_LEVEL)/spare_eco.tcl $(call flow_common,$(ECO_LEVEL)) $(CELLS_DIR)/dont_use.txt \
  $(ECO_START).odb $(ECO_SPARE_EDIT) $(LAYOUT_HOOKS) $(FLOW_BLOCK_FILES_$(ECO_LEVEL)) $(FLOW_SDC_$(ECO_LEVEL))

$(ECO_FLOW)/5_2_route.sha256: $(eco_stage_inputs) FORCE
	$(call content_hash,$(eco_stage_inputs),$(KIT_DIR) $(FLOW_THREADS))

$(ECO_FLOW)/5_2_route.odb $(ECO_FLOW)/5_2_route.def $(ECO_FLOW)/spares_used.txt &: $(ECO_FLOW)/5_2_route.sha256
	$(call eco_run,spare_eco,5_2_route,SPARE_EDIT=$(ECO_SPARE_EDIT) LAYOUT_HOOKS=$(LAYOUT_HOOKS))

else

$(ECO_FLOW)/5_2_route.sha256: $(eco_stage_inputs) FORCE
	$(call content_hash,$(eco_stage_inputs),$(KIT_DIR) $(FLOW_THREADS))

$(ECO_FLOW)/5_2_route.odb $(ECO_FLOW)/5_2_route.def &: $(ECO_FLOW)/5_2_route.sha256
	$(call eco_run,eco,5_2_route)

endif

$(ECO_FLOW)/6_final.sha256: $(eco_finish_inputs) FORCE
	$(call content_hash,$(eco_finish_inputs),$(KIT_DIR) $(FLOW_THREADS))

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef &: $(ECO_FLOW)/6_final.sha256
	$(call eco_run,finish,6_final)

# GDS
# Merged with the tile and the kit's cells as the 1.0 top is.
$(ECO_FLOW)/6_final.gds: $(subst $(TOP_FLOW)/6_final.def,$(ECO_FLOW)/6_final.def,$(top_gds_inputs))
	@test $(words $(KIT_CELL_GDS)) -eq 3 || { echo "cell layouts missing under $(KIT_DIR)/gds"; exit 1; }
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(ECO_FLOW)/6_final.def --top $(ECO_LEVEL) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_VIEWS)/bank_tile.lef) \
	  $(addprefix --gds ,$(KIT_CELL_GDS) $(TILE_FLOW)/6_final.gds) --black-box 'fakeram*' --out $@ \
	  > $(ECO_FLOW)/gds.log 2>&1 || { cat $(ECO_FLOW)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(ECO_FLOW)/gds.log

# PICTURE
$(ECO_FLOW)/routed.png: $(ECO_FLOW)/6_final.def flow/image.tcl
	PLATFORM_DIR=$(KIT_DIR) STAGE_DIR=$(ECO_FLOW) IMAGE_DEF=$< IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1200 IMAGE_DENSITY=0 \
	  TILE_LEF=$(TILE_VIEWS)/bank_tile.lef QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  > $(ECO_FLOW)/routed_image.log 2>&1 || { tail -n 20 $(ECO_FLOW)/routed_image.log; exit 1; }
	test -s $@

eco-picture: $(ECO_FLOW)/routed.png

# VIEWS
# The top's view stage on the ECO layout, one corner a session.
ECO_VIEWS := $(ECO_FLOW)/views
eco_view_inputs = flow/$(ECO_LEVEL)/views.tcl $(call flow_common,$(ECO_LEVEL)) $(FLOW_SDC_$(ECO_LEVEL)) \
  $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.spef $(TILE_VIEWS)/bank_tile.lef \
  $(addprefix $(TILE_VIEWS)/bank_tile_,slow.lib typical.lib fast.lib)

$(ECO_VIEWS)/inputs.sha256: $(eco_view_inputs) FORCE
	$(call content_hash,$(eco_view_inputs),$(KIT_DIR) $(FLOW_THREADS))

$(ECO_VIEWS)/$(ECO_LEVEL)_slow.lib $(ECO_VIEWS)/$(ECO_LEVEL).lef &: $(ECO_VIEWS)/inputs.sha256
	$(call eco_run,views,views_slow,CORNER=SS)

$(ECO_VIEWS)/$(ECO_LEVEL)_typical.lib: $(ECO_VIEWS)/inputs.sha256
	$(call eco_run,views,views_typical,CORNER=TT)

$(ECO_VIEWS)/$(ECO_LEVEL)_fast.lib: $(ECO_VIEWS)/inputs.sha256
	$(call eco_run,views,views_fast,CORNER=FF)

eco-views: $(addprefix $(ECO_VIEWS)/$(ECO_LEVEL),.lef _slow.lib _typical.lib _fast.lib)

# EQUIVALENCE
# The ECO netlist against the patched RTL, with the tile as a black box, from both
# resets. Scan is held off and its outputs are not compared. The hints are the stages of
# the patched synthesis: the layout keeps the synthesized register names, and the edit
# names its new registers after the patched synthesis.
ECO_EQUIV := $(ECO_DIR)/equiv
EQUIV_CLOCKS_$(ECO_LEVEL) := clk_core clk_reg
EQUIV_HOLD_$(ECO_LEVEL) := scan_en=0
EQUIV_DROP_PORTS_$(ECO_LEVEL) := scan_out
EQUIV_RESET_$(ECO_LEVEL) := rst_core_n=0 rst_reg_n=0
eco_equiv_inputs = tools/equiv/equiv.py tools/equiv/job.yaml $(ECO_FLOW)/6_final.v $(ECO_SYNTH)/synth.v $(ECO_DIR)/patched \
  $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)

$(ECO_EQUIV)/inputs.sha256 $(ECO_EQUIV)/passed check-eco-equiv: private SYNTH_RTL_$(ECO_LEVEL) = $(ECO_RTL)

$(ECO_EQUIV)/inputs.sha256: $(ECO_FLOW)/6_final.v $(ECO_SYNTH)/synth.v $(ECO_DIR)/patched FORCE
	$(call content_hash,$(eco_equiv_inputs) $(ECO_RTL),$(EQUIV_RESET_$(ECO_LEVEL)) $(EQUIV_WALL) $(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION))

# REGISTER PAIRS
# A spare flop that holds a new register keeps its spare name, which no stage of the
# patched synthesis knows, so the job's copy of the netlist gives it the name of the
# synthesized register. Without that the job paired no register of A1 and gave no answer
# in 30 minutes. Each pair is SPARE=REGISTER.
ECO_REGISTER_PAIRS_a1 := spare_east_6_00_sdfhx1=u_reg_file.stash_high$$_SDFF_PP0_
ECO_REGISTER_PAIRS := $(ECO_REGISTER_PAIRS_$(ECO_NAME))

# $(call pair_registers,NETLIST,COPY) writes the job's copy and checks that each pair was made.
# The names hold a dollar sign, so the list reaches the shell in single quotes.
define pair_registers
	@mkdir -p $(dir $(2))
	cp $(1) $(2)
	@for pair in $$(printf '%s ' '$(ECO_REGISTER_PAIRS)'); do \
	  spare=$${pair%%=*}; register=$${pair#*=}; \
	  sed -i "s/^\( *[A-Za-z0-9_]* \)$$spare (/\1\\\\$$register  (/" $(2); \
	  grep -q "^ *[A-Za-z0-9_]* \\\\$$register  (" $(2) || { echo "$$spare was not renamed in $(2)"; exit 1; }; \
	  echo "$$spare is compared as $$register"; \
	done
endef

$(ECO_EQUIV)/passed: $(ECO_EQUIV)/inputs.sha256
	rm -f $@
	$(call pair_registers,$(ECO_FLOW)/6_final.v,$(@D)/paired/6_final.v)
	$(call prove_equal,$(ECO_LEVEL),$(@D)/paired/6_final.v,$(ECO_SYNTH)/stages,$(@D)/job) --tie-open-scan-inputs
	touch $@

# BAD COPY
# The inverter that drives a result port becomes a buffer, and the same job must find the
# difference. A changed XOR gate of the move engine gave no answer in 16 minutes instead,
# since no run that the search tried carried the difference to a port.
# $(call swap_port_driver,PORT,NETLIST,COPY)
swap_port_driver = perl -0pe 's/\bINVx1(_ASAP7_75t_\w+\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\($(1)\)\);)/BUFx2$$1/' $(2) > $(3)

check-eco-equiv: $(ECO_FLOW)/6_final.v $(ECO_SYNTH)/synth.v $(ECO_DIR)/patched
	$(call pair_registers,$<,$(ECO_EQUIV)/mutant/paired.v)
	$(call swap_port_driver,res0_valid,$(ECO_EQUIV)/mutant/paired.v,$(ECO_EQUIV)/mutant/6_final.v)
	! cmp -s $(ECO_EQUIV)/mutant/paired.v $(ECO_EQUIV)/mutant/6_final.v
	$(call prove_equal,$(ECO_LEVEL),$(ECO_EQUIV)/mutant/6_final.v,$(ECO_SYNTH)/stages,$(ECO_EQUIV)/mutant/job) \
	  --tie-open-scan-inputs --expect-unequal

# The patched synthesis against the patched RTL, with the same hints. It proves the
# netlist that the difference copies from, and a copy with one gate changed must fail.
ECO_EQUIV_SYNTH := $(ECO_DIR)/equiv_synth
eco_equiv_synth_inputs = tools/equiv/equiv.py tools/equiv/job.yaml $(ECO_SYNTH)/synth.v $(ECO_DIR)/patched \
  $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)

$(ECO_EQUIV_SYNTH)/inputs.sha256 $(ECO_EQUIV_SYNTH)/passed check-eco-equiv-synth: private SYNTH_RTL_$(ECO_LEVEL) = $(ECO_RTL)

$(ECO_EQUIV_SYNTH)/inputs.sha256: $(ECO_SYNTH)/synth.v $(ECO_DIR)/patched FORCE
	$(call content_hash,$(eco_equiv_synth_inputs) $(ECO_RTL),$(EQUIV_RESET_$(ECO_LEVEL)) $(EQUIV_WALL) $(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION))

$(ECO_EQUIV_SYNTH)/passed: $(ECO_EQUIV_SYNTH)/inputs.sha256
	rm -f $@
	$(call prove_equal,$(ECO_LEVEL),$(ECO_SYNTH)/synth.v,$(ECO_SYNTH)/stages,$(@D)/job)
	touch $@

check-eco-equiv-synth: $(ECO_SYNTH)/synth.v
	mkdir -p $(ECO_EQUIV_SYNTH)/mutant
	sed '0,/XOR2x2_ASAP7_75t_/s//XNOR2x2_ASAP7_75t_/' $< > $(ECO_EQUIV_SYNTH)/mutant/synth.v
	! cmp -s $< $(ECO_EQUIV_SYNTH)/mutant/synth.v
	if $(call prove_equal,$(ECO_LEVEL),$(ECO_EQUIV_SYNTH)/mutant/synth.v,$(ECO_SYNTH)/stages,$(ECO_EQUIV_SYNTH)/mutant/job); then \
	  echo "the changed netlist passed and must fail"; exit 1; \
	fi

# SIGN-OFF
# The ECO level has its own configuration, whose design file names the patched copy.
ECO_SIGNOFF_CORES ?= 12
ECO_SIGNOFF_FLAGS ?=

signoff-eco: eco flow-tile-views
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(ECO_LEVEL)_$(ECO_NAME).toml -j $(ECO_SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/$(ECO_LEVEL)_$(ECO_NAME) | tee $(SIGNOFF_OUT)/$(ECO_LEVEL)_$(ECO_NAME).log
	tail -n 1 $(SIGNOFF_OUT)/$(ECO_LEVEL)_$(ECO_NAME).log | grep -q '^SIGNOFF \(PASS\|OPEN\) '

eco-diff: $(ECO_DIR)/edit.txt
eco-route: $(ECO_FLOW)/5_2_route.odb
eco-equiv: $(ECO_EQUIV)/passed
eco-equiv-synth: $(ECO_EQUIV_SYNTH)/passed
eco: $(ECO_SYNTH)/cell_report.txt $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final.spef

clean::
	rm -rf $(ECO_DIR)

.PHONY: eco eco-diff eco-route eco-picture eco-views eco-equiv check-eco-equiv eco-equiv-synth check-eco-equiv-synth \
  signoff-eco

# BAD INPUT
# The difference must refuse a netlist with a statement that it can't read, rather than
# take the rest as the whole design. The clean pair must give its one changed register.
# A parity tree that synthesis built again in another shape is deeper than a truth
# table, so it is matched only by proof: without a solver the difference must fail, and
# with one the register must be left alone.
ECO_CASE_OPTIONS = $(addprefix --lef ,$(KIT_CELL_LEFS)) $(addprefix --liberty ,$(KIT_SS_LIBS)) \
  --out $(ECO_DIR)/case/edit.txt --summary $(ECO_DIR)/case/diff.txt

check-eco-diff: scripts/eco_diff.py tests/cases/eco_routed.v tests/cases/eco_patched.v tests/cases/eco_unparsed.v \
  tests/cases/eco_chain_routed.v tests/cases/eco_tree_patched.v
	@mkdir -p $(ECO_DIR)/case
	if python3 scripts/eco_diff.py --routed tests/cases/eco_routed.v --new tests/cases/eco_unparsed.v $(ECO_CASE_OPTIONS) \
	    > $(ECO_DIR)/case/unparsed.txt; then \
	  echo "tests/cases/eco_unparsed.v passed and must fail"; exit 1; \
	fi
	grep 'FAIL read: tests/cases/eco_unparsed.v:12: ' $(ECO_DIR)/case/unparsed.txt
	python3 scripts/eco_diff.py --routed tests/cases/eco_routed.v --new tests/cases/eco_patched.v $(ECO_CASE_OPTIONS)
	grep -q '1 changed, 0 registers added' $(ECO_DIR)/case/diff.txt
	grep -q '^disconnect count_reg\[1\] D$$' $(ECO_DIR)/case/edit.txt
	if python3 scripts/eco_diff.py --routed tests/cases/eco_chain_routed.v --new tests/cases/eco_tree_patched.v \
	    $(ECO_CASE_OPTIONS) --solver false > $(ECO_DIR)/case/no_solver.txt; then \
	  echo "a match without a proof passed and must fail"; exit 1; \
	fi
	grep 'FAIL read: the solver gave 0 answers' $(ECO_DIR)/case/no_solver.txt
	python3 scripts/eco_diff.py --routed tests/cases/eco_chain_routed.v --new tests/cases/eco_tree_patched.v $(ECO_CASE_OPTIONS)
	grep -q '0 changed, 0 registers added' $(ECO_DIR)/case/diff.txt
	grep -q '1 endpoints proved unchanged' $(ECO_DIR)/case/diff.txt

CHECK_TARGETS += check-eco-diff

.PHONY: check-eco-diff
