include flow/backend_settings.mk

BACKEND_COMMON = flow/load.tcl flow/stage_common.tcl flow/clock_balance.tcl flow/settings.mk flow/backend_settings.mk $(NPC_PADDING) $(GRADE_SETTINGS) \
	$(ROUTER_HOOKS)
STREAM = $(or $(PYTHON_EXE),python3) flow/stream.py

.PHONY: cts spares route finish handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-spare-fault handoff-budget-fault \
	handoff-arc-fault handoff-tree-fault handoff-period-fault integration-tables

cts: $(FLOW_BUILD)/4_cts.odb
spares: $(FLOW_BUILD)/4_spares.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/routed.png $(if $(filter 1.0,$(FLOW_RELEASE)),,route-transition)

# release 1.2 distributes core_clk through regions, 1.0 and 1.1 through arms
CTS_SCRIPT = $(if $(filter 1.0,$(FLOW_RELEASE)),flow/cts.tcl,flow/cts_regions.tcl)

# Release 1.2 places its spare clusters on the clock tree's checkpoint and
# routes them with the rest. They come after placement's check for unclocked
# registers, because their flops have tied clock pins, and after scan
# stitching, so that no chain takes them.
export ROUTE_FROM = $(if $(filter 1.0,$(FLOW_RELEASE)),4_cts,4_spares)

$(FLOW_BUILD)/cts.md5: FORCE
	$(call checksums,$(CTS_SCRIPT) flow/clock_common.tcl $(TRUNK_RULES) $(BACKEND_COMMON))
$(FLOW_BUILD)/spares.md5: FORCE
	$(call checksums,flow/spares.tcl flow/eco_common.tcl $(BACKEND_COMMON))
$(FLOW_BUILD)/route.md5: FORCE
	$(call checksums,flow/route.tcl flow/balance.tcl flow/eco.tcl $(SHIFT_SDC_FILE) $(BACKEND_COMMON))

ifeq ($(filter $(FLOW_BUILD),$(ECO_BUILD) $(METAL_ECO_BUILD)),)
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/cts.md5
	$(call run_stage,$(CTS_SCRIPT),4_cts)

$(FLOW_BUILD)/4_spares.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/spares.md5
	$(call run_stage,flow/spares.tcl,4_spares)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/$(ROUTE_FROM).odb $(FLOW_BUILD)/route.md5
	$(call run_stage,flow/route.tcl,5_1_route)
	$(call run_stage,flow/balance.tcl,5_2_balance)
	$(call run_stage,flow/eco.tcl,5_3_eco)
endif

# final views
ifneq ($(FLOW_BUILD),$(METAL_ECO_BUILD))
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/5_route.odb flow/finish.tcl
	$(call run_stage,flow/finish.tcl,6_finish)
endif

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/stream.py $(GDS_LAYER_MAP) $(SC_GDS) $(SRAM_GDS)
	$(STREAM) $(GDS_LAYER_MAP) $< $@.new --lef $(abspath $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)) --gds $(SC_GDS) $(SRAM_GDS) \
		> $(FLOW_LOGS)/6_stream.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_stream.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/6_stream.log
	@mv $@.new $@

ifeq ($(filter $(FLOW_BUILD),$(ECO_BUILD) $(METAL_ECO_BUILD)),)
$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/routed_picture.tcl > $(FLOW_LOGS)/routed_picture.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/routed_picture.log; exit 1; }
	@test -s $@
endif

# core_clk tree of release 1.2 by level, from the final DEF or from PICTURE_DEF
CLOCK_PICTURE_DEF = $(or $(PICTURE_DEF),$(FLOW_BUILD)/final.def)
.PHONY: clock-picture
clock-picture: $(FLOW_BUILD)/clock_tree.png

$(FLOW_BUILD)/clock_picture.md5: $(CLOCK_PICTURE_DEF) FORCE
	$(call checksums,$(CLOCK_PICTURE_DEF) flow/clock_picture.tcl)

$(FLOW_BUILD)/clock_tree.png: $(FLOW_BUILD)/clock_picture.md5
	@mkdir -p $(FLOW_LOGS)
	PICTURE_DEF=$(CLOCK_PICTURE_DEF) PICTURE_PNG=$@ $(PICTURE) flow/clock_picture.tcl > $(FLOW_LOGS)/clock_picture.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/clock_picture.log; exit 1; }
	@grep '^clock picture:' $(FLOW_LOGS)/clock_picture.log
	@test -s $@

# Tables of the integration notes, committed with the notes: pins and scan
# chains from the layout, clocks and shipped constraints from the clock check
# and the hand-off read-back of the same layout, which must have run first.
INTEGRATION_DEF ?= $(FLOW_BUILD)/final.def
INTEGRATION_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
INTEGRATION_CLOCKS ?= $(BUILD)/checks/clocks/clocks.rpt
integration-tables: $(INTEGRATION_DEF) $(INTEGRATION_CHAINS) flow/integration_tables.py
	python3 flow/integration_tables.py $(INTEGRATION_DEF) $(INTEGRATION_CHAINS) doc --layout $(FLOW_BUILD) \
		--clocks $(INTEGRATION_CLOCKS) --handoff $(HANDOFF) --handoff-check $(HANDOFF_CHECK_DIR) --views '$(HANDOFF_VIEWS)'

# hand-off views
# Every view that chip integration receives is built from the routed layout,
# and the read-back reads them all again before the listing is written.
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECK_DIR = $(BUILD)/handoff_check
HANDOFF_FAULT_DIR = $(BUILD)/handoff_fault
HANDOFF_VIEWS = ss_aged ss_fresh tt_aged ff_fresh ff_aged
HANDOFF_MODES = func shift
HANDOFF_RC = slow typical fast
export HANDOFF_PROCESSES = ss $(LIB_SLOW) slow tt $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib typical ff $(LIB_FAST) fast
HANDOFF_RC_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
HANDOFF_MODEL_SDC = $(FLOW_BUILD)/handoff_model.sdc
HANDOFF_GRADE = derate_aged.sdc derate_fresh.sdc limits.sdc
HANDOFF_GRADE_SCRIPTS = grade.tcl npc_padding.py
HANDOFF_KIT = $(addprefix sky130A/libs.ref/,sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	sky130_sram_macros/lib/$(SRAM_CELL)_TT_1p8V_25C.lib sky130_sram_macros/lef/$(SRAM_CELL).lef)
HANDOFF_FILES = trk_top.gds trk_top.lef trk_top.v trk_top_pg.v \
	$(foreach mode,$(HANDOFF_MODES),trk_top_$(mode).sdc) \
	$(foreach view,$(HANDOFF_VIEWS),trk_top_$(view).lib) \
	$(foreach rc,$(HANDOFF_RC),trk_top_$(rc).spef) \
	$(addprefix grade/,$(HANDOFF_GRADE) $(HANDOFF_GRADE_SCRIPTS) $(LIMITS_FILE) kit.md5)
HANDOFF_FAULT = tests/cases/handoff_renamed_pin.sed
HANDOFF_GDS = $(or $(PYTHON_EXE),python3) flow/handoff_gds.py

handoff: handoff-check

$(HANDOFF)/trk_top.gds: $(FLOW_BUILD)/final.gds flow/handoff_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_GDS) copy $< $@.new
	@mv $@.new $@
$(HANDOFF)/trk_top.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/trk_top_slow.spef $(HANDOFF)/trk_top_fast.spef: $(HANDOFF)/trk_top_%.spef: $(FLOW_BUILD)/5_route.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/5_route_$*.spef $@

# abstract, supply netlist and typical parasitics
$(HANDOFF)/trk_top.lef $(HANDOFF)/trk_top_pg.v $(HANDOFF)/trk_top_typical.spef &: $(FLOW_BUILD)/5_route.odb \
		flow/handoff_layout.tcl
	@mkdir -p $(@D) $(FLOW_LOGS)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_RC_TYPICAL=$(HANDOFF_RC_TYPICAL) $(PNR) flow/handoff_layout.tcl \
		> $(FLOW_LOGS)/handoff_layout.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_layout.log; exit 1; }

# constraints and the grade step's files
# The copies of the constraints read grade/ beside themselves, and their port
# budgets name the register that sign-off's at_mean_arrival picks on the
# routed block, so that they need neither the build folder nor sign-off.
$(HANDOFF)/trk_top_%.sdc: $(SDC_DIR)/%.sdc flow/handoff_sdc.tcl $(FLOW_BUILD)/5_route.odb \
		$(addprefix $(HANDOFF)/trk_top_,$(addsuffix .spef,$(HANDOFF_RC))) $(addprefix $(GRADE_DIR)/,$(HANDOFF_GRADE))
	@mkdir -p $(@D) $(FLOW_LOGS)
	HANDOFF_MODE=$* HANDOFF_SDC_SOURCE=$< HANDOFF_SDC_TARGET=$@ HANDOFF_DIR=$(HANDOFF) $(PNR) flow/handoff_sdc.tcl \
		> $(FLOW_LOGS)/handoff_sdc_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_sdc_$*.log; exit 1; }
	@grep '^resolved' $(FLOW_LOGS)/handoff_sdc_$*.log
$(addprefix $(HANDOFF)/grade/,$(HANDOFF_GRADE)): $(HANDOFF)/grade/%: $(GRADE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(HANDOFF)/grade/,$(HANDOFF_GRADE_SCRIPTS)): $(HANDOFF)/grade/%: grade/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/grade/$(LIMITS_FILE): $(LIMITS_FILE)
	@mkdir -p $(@D)
	cp $< $@
# No file of the kit is copied. The grade step's inputs from it are listed by
# checksum, from PDK_ROOT, so that md5sum -c there tells whether a kit matches.
$(HANDOFF)/grade/kit.md5: $(addprefix $(PDK_ROOT)/,$(HANDOFF_KIT))
	@mkdir -p $(@D)
	cd $(PDK_ROOT) && md5sum $(HANDOFF_KIT) > $(abspath $@).new
	@mv $@.new $@

# timing views
# One corner is loaded in each session, and the constraints lose their
# set_driving_cell lines, which name the slow library.
$(HANDOFF_MODEL_SDC): $(HANDOFF)/trk_top_func.sdc
	sed -e '/set_driving_cell/d' -e 's|^set grade_dir .*|set grade_dir $(abspath $(HANDOFF))/grade|' $< > $@
$(HANDOFF)/trk_top_ss_aged.lib $(HANDOFF)/trk_top_ss_fresh.lib: $(HANDOFF)/trk_top_slow.spef
$(HANDOFF)/trk_top_tt_aged.lib: $(HANDOFF)/trk_top_typical.spef
$(HANDOFF)/trk_top_ff_fresh.lib $(HANDOFF)/trk_top_ff_aged.lib: $(HANDOFF)/trk_top_fast.spef
$(HANDOFF)/trk_top_%.lib: $(FLOW_BUILD)/5_route.odb $(HANDOFF_MODEL_SDC) $(addprefix $(HANDOFF)/grade/,$(HANDOFF_GRADE)) \
		flow/handoff.tcl flow/handoff_derate.py
	HANDOFF_VIEW=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_MODEL_LIB=$(FLOW_BUILD)/handoff_$*.lib \
		$(PNR) flow/handoff.tcl > $(FLOW_LOGS)/handoff_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_$*.log; exit 1; }
	python3 flow/handoff_derate.py $(HANDOFF)/grade/derate_$(lastword $(subst _, ,$*)).sdc $(FLOW_BUILD)/handoff_$*.lib $@.new
	@mv $@.new $@

# read-back
# Each set of views is read in a session of its own, and the listing is
# written only once every set has passed.
# The shipped constraints are compared with the real ones at every corner and
# aging that a parent can time, tt fresh included, which has no timing view.
HANDOFF_BUDGET_CORNERS = ss_aged ss_fresh tt_aged tt_fresh ff_aged ff_fresh
HANDOFF_BUDGETS = $(foreach mode,$(HANDOFF_MODES),$(addprefix budgets_$(mode)_,$(HANDOFF_BUDGET_CORNERS)))
HANDOFF_CHECKS = netlist supply_netlist placement $(addprefix timing_,$(HANDOFF_VIEWS)) \
	$(addprefix constraints_,$(HANDOFF_MODES)) $(HANDOFF_BUDGETS) \
	$(addprefix model_,$(HANDOFF_VIEWS)) $(addprefix arc_,$(HANDOFF_VIEWS)) summary
HANDOFF_ALONE_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_CELL)_TT_1p8V_25C.lib
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(FLOW_BUILD)/final.def \
	HANDOFF_VIEWS='$(HANDOFF_VIEWS)' HANDOFF_FILES='$(HANDOFF_FILES)' HANDOFF_ALONE_SRAM_LIB=$(HANDOFF_ALONE_SRAM_LIB) \
	HANDOFF_REAL_SDC_DIR=$(SDC_DIR) HANDOFF_LAYOUT=$(FLOW_BUILD)/5_route.odb HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC)

handoff-check: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(FLOW_BUILD)/final.def $(HANDOFF_MODEL_SDC) flow/handoff_check.tcl \
		flow/handoff_gds.py
	@rm -rf $(HANDOFF_CHECK_DIR) $(HANDOFF)/listing.txt
	@cd $(HANDOFF) && for file in $$(find . -type f -printf '%P\n'); do \
		case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) echo "removed $$file, which is no hand-off view"; rm -f $$file;; esac; \
	done
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(HANDOFF_GDS) check $(HANDOFF)/trk_top.gds $(HANDOFF)/trk_top.lef > $(HANDOFF_CHECK_DIR)/gds.log 2>&1 || status=1; \
	grep -E '^(check|pass|fail)' $(HANDOFF_CHECK_DIR)/gds.log; \
	grep -qx "pass gds" $(HANDOFF_CHECK_DIR)/gds.log || { echo "fail gds: see $(HANDOFF_CHECK_DIR)/gds.log"; status=1; }; \
	for check in $(HANDOFF_CHECKS); do \
		HANDOFF_CHECK=$$check HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) $(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl \
			> $(HANDOFF_CHECK_DIR)/$$check.log 2>&1 || status=1; \
		grep -E '^(check|pass|fail|Error)' $(HANDOFF_CHECK_DIR)/$$check.log; \
		grep -qx "pass $$check" $(HANDOFF_CHECK_DIR)/$$check.log || { echo "fail $$check: see $(HANDOFF_CHECK_DIR)/$$check.log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $(HANDOFF)/listing.txt; exit 1; fi
	@cat $(HANDOFF)/listing.txt

# the read-back of the netlist and of the GDS must fail on an abstract with one pin renamed
handoff-check-fault: $(HANDOFF)/trk_top.lef $(HANDOFF)/trk_top.v $(HANDOFF)/trk_top.gds flow/handoff_check.tcl \
		flow/handoff_gds.py $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT_DIR)
	sed -f $(HANDOFF_FAULT) $(HANDOFF)/trk_top.lef > $(HANDOFF_FAULT_DIR)/trk_top.lef
	@cmp -s $(HANDOFF)/trk_top.lef $(HANDOFF_FAULT_DIR)/trk_top.lef && { echo "$(HANDOFF_FAULT) changed nothing"; exit 1; } || true
	@if HANDOFF_CHECK=netlist HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR) HANDOFF_LEF=$(HANDOFF_FAULT_DIR)/trk_top.lef \
		$(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl > $(HANDOFF_FAULT_DIR)/check.log 2>&1; then \
		echo "the read-back passed an abstract with a renamed pin"; exit 1; fi
	@grep -E '^fail' $(HANDOFF_FAULT_DIR)/check.log
	@grep -q '^fail .* port ring_update of the netlist has no pin' $(HANDOFF_FAULT_DIR)/check.log
	@if $(HANDOFF_GDS) check $(HANDOFF)/trk_top.gds $(HANDOFF_FAULT_DIR)/trk_top.lef > $(HANDOFF_FAULT_DIR)/gds.log 2>&1; then \
		echo "the GDS read-back passed an abstract with a renamed pin"; exit 1; fi
	@grep -E '^fail gds: ' $(HANDOFF_FAULT_DIR)/gds.log
	@grep -q '^fail gds: label ring_update is no pin of the abstract' $(HANDOFF_FAULT_DIR)/gds.log

# The read-back of the shipped SDC must fail on a copy that sources sign-off's
# sdc.tcl, and on one that takes the grade folder from the build tree with ..
# as the constraints do. Each copy keeps grade/ beside it, so that only the
# refused line can fail it.
HANDOFF_SDC_FAULTS = tests/cases/handoff_sdc_signoff.sed tests/cases/handoff_sdc_parent.sed

handoff-sdc-fault: $(addprefix $(HANDOFF)/,trk_top.v trk_top_slow.spef trk_top_func.sdc $(addprefix grade/,$(HANDOFF_GRADE))) \
		flow/handoff_check.tcl $(HANDOFF_SDC_FAULTS)
	@rm -rf $(HANDOFF_FAULT_DIR)/sdc
	@for fault in $(HANDOFF_SDC_FAULTS); do \
		case=$(HANDOFF_FAULT_DIR)/sdc/$$(basename $$fault .sed); \
		mkdir -p $$case/grade; \
		cp $(addprefix $(HANDOFF)/grade/,$(HANDOFF_GRADE)) $$case/grade/; \
		sed -f $$fault $(HANDOFF)/trk_top_func.sdc > $$case/trk_top_func.sdc; \
		cmp -s $(HANDOFF)/trk_top_func.sdc $$case/trk_top_func.sdc && { echo "$$fault changed nothing"; exit 1; }; \
		if HANDOFF_CHECK=constraints_func HANDOFF_CHECK_DIR=$$case HANDOFF_CHECK_SDC=$$case/trk_top_func.sdc \
			$(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl > $$case/check.log 2>&1; then \
			echo "the read-back passed the shipped SDC as $$fault changes it"; exit 1; fi; \
		grep -E '^fail' $$case/check.log; \
	done
	@grep -q '^fail trk_top_func.sdc: line 2 names /opt/signoff/sdc.tcl, outside the hand-off folder' \
		$(HANDOFF_FAULT_DIR)/sdc/handoff_sdc_signoff/check.log
	@grep -q '^fail trk_top_func.sdc: line [0-9]* names \.\., outside the hand-off folder' \
		$(HANDOFF_FAULT_DIR)/sdc/handoff_sdc_parent/check.log

# The read-back of the shipped SDC must fail on copies whose core_period is
# that of the 80 MHz releases, in both modes, and on shipped limits whose
# core_clk period carries a unit. Each copy keeps grade/ beside it, and no
# other failure may appear, so that only the period can fail it.
HANDOFF_PERIOD_FAULT = tests/cases/handoff_sdc_period_80mhz.sed
HANDOFF_LIMITS_FAULT = tests/cases/handoff_limits_period_unit.sed
HANDOFF_PERIOD_VIEWS = trk_top.v trk_top_slow.spef $(addprefix grade/,$(HANDOFF_GRADE))

handoff-period-fault: $(addprefix $(HANDOFF)/,$(HANDOFF_PERIOD_VIEWS) trk_top_func.sdc trk_top_shift.sdc grade/$(LIMITS_FILE)) \
		flow/handoff_check.tcl $(HANDOFF_PERIOD_FAULT) $(HANDOFF_LIMITS_FAULT)
	@rm -rf $(HANDOFF_FAULT_DIR)/period
	@for mode in $(HANDOFF_MODES); do \
		case=$(HANDOFF_FAULT_DIR)/period/$$mode; \
		mkdir -p $$case/grade; \
		cp $(addprefix $(HANDOFF)/grade/,$(HANDOFF_GRADE)) $$case/grade/; \
		sed -f $(HANDOFF_PERIOD_FAULT) $(HANDOFF)/trk_top_$$mode.sdc > $$case/trk_top_$$mode.sdc; \
		cmp -s $(HANDOFF)/trk_top_$$mode.sdc $$case/trk_top_$$mode.sdc && { echo "$(HANDOFF_PERIOD_FAULT) changed nothing in trk_top_$$mode.sdc"; exit 1; }; \
		if HANDOFF_CHECK=constraints_$$mode HANDOFF_CHECK_DIR=$$case HANDOFF_CHECK_SDC=$$case/trk_top_$$mode.sdc \
			$(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl > $$case/check.log 2>&1; then \
			echo "the read-back passed trk_top_$$mode.sdc with the 80 MHz period"; exit 1; fi; \
		grep -E '^(check .*(period|max delay)|fail)' $$case/check.log; \
		! grep '^fail' $$case/check.log | grep -Ev '(core_clk period is|max delay from .* is) [0-9.]* ns|^fail constraints_' || exit 1; \
	done
	@grep -q '^fail trk_top_func.sdc: core_clk period is 12.5000 ns, [a-z0-9_]*\.limits\.toml gives [0-9.]* ns$$' \
		$(HANDOFF_FAULT_DIR)/period/func/check.log
	@grep -q '^fail trk_top_func.sdc: max delay from ring_clk to core_clk is 12.5000 ns' $(HANDOFF_FAULT_DIR)/period/func/check.log
	@grep -q '^fail trk_top_shift.sdc: max delay from ring_clk to core_clk is 12.5000 ns' $(HANDOFF_FAULT_DIR)/period/shift/check.log
	@mkdir -p $(HANDOFF_FAULT_DIR)/period/limits/grade/$(dir $(LIMITS_FILE))
	@for file in $(HANDOFF_PERIOD_VIEWS) trk_top_func.sdc; do ln -sfn $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT_DIR)/period/limits/$$file; done
	sed -f $(HANDOFF_LIMITS_FAULT) $(HANDOFF)/grade/$(LIMITS_FILE) > $(HANDOFF_FAULT_DIR)/period/limits/grade/$(LIMITS_FILE)
	@cmp -s $(HANDOFF)/grade/$(LIMITS_FILE) $(HANDOFF_FAULT_DIR)/period/limits/grade/$(LIMITS_FILE) \
		&& { echo "$(HANDOFF_LIMITS_FAULT) changed nothing"; exit 1; } || true
	@if HANDOFF_CHECK=constraints_func HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/period/limits $(HANDOFF_CHECK_ENV) \
		HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/period/limits $(PNR) flow/handoff_check.tcl > $(HANDOFF_FAULT_DIR)/period/limits/check.log 2>&1; then \
		echo "the read-back passed limits whose core_clk period it cannot read"; exit 1; fi
	@grep -E '^fail' $(HANDOFF_FAULT_DIR)/period/limits/check.log
	@grep -q "^fail constraints_func: [a-z0-9_]*\.limits\.toml: line [0-9]*, period_ns: '[0-9.]* ns' is no number, string or list$$" \
		$(HANDOFF_FAULT_DIR)/period/limits/check.log

# The read-back of the shipped SDC must not take a spare flop in use, or one
# whose clock pin is off the tie cell, for an unused spare. Each bad input adds
# a spare of its own, so that it does not rest on the layout's spares.
HANDOFF_SPARE_FAULTS = tests/cases/handoff_spare_in_use.awk tests/cases/handoff_spare_open_clock.awk

handoff-spare-fault: $(addprefix $(HANDOFF)/,trk_top.v trk_top_slow.spef trk_top_func.sdc $(addprefix grade/,$(HANDOFF_GRADE))) \
		flow/handoff_check.tcl $(HANDOFF_SPARE_FAULTS)
	@rm -rf $(HANDOFF_FAULT_DIR)/spare
	@for fault in $(HANDOFF_SPARE_FAULTS); do \
		case=$(HANDOFF_FAULT_DIR)/spare/$$(basename $$fault .awk); \
		mkdir -p $$case; \
		awk -f $$fault $(HANDOFF)/trk_top.v > $$case/trk_top.v || { echo "$$fault found nothing to change"; exit 1; }; \
		if HANDOFF_CHECK=constraints_func HANDOFF_CHECK_DIR=$$case HANDOFF_NETLIST=$$case/trk_top.v \
			$(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl > $$case/check.log 2>&1; then \
			echo "the read-back passed the shipped SDC on the netlist as $$fault changes it"; exit 1; fi; \
		grep -E '^fail' $$case/check.log; \
	done
	@grep -q '^fail trk_top_func.sdc: spare_fault_12 is unclocked and named as a spare, but its Q drives spare_fault_used' \
		$(HANDOFF_FAULT_DIR)/spare/handoff_spare_in_use/check.log
	@grep -q '^fail trk_top_func.sdc: spare_fault_12 is unclocked and named as a spare, but its CLK is not on a tie cell' \
		$(HANDOFF_FAULT_DIR)/spare/handoff_spare_open_clock/check.log

# The budget check must fail at tt, fresh, where no timing view is written, on
# a copy of the shipped SDC whose core_clk budgets count from a register that
# the clock reaches early.
HANDOFF_BUDGET_FAULT = tests/cases/handoff_budget_early_register.sed

handoff-budget-fault: $(addprefix $(HANDOFF)/,trk_top.v trk_top_typical.spef trk_top_func.sdc $(addprefix grade/,$(HANDOFF_GRADE))) \
		flow/handoff_check.tcl $(HANDOFF_BUDGET_FAULT)
	@rm -rf $(HANDOFF_FAULT_DIR)/budget
	@mkdir -p $(HANDOFF_FAULT_DIR)/budget/grade
	cp $(addprefix $(HANDOFF)/grade/,$(HANDOFF_GRADE)) $(HANDOFF_FAULT_DIR)/budget/grade/
	sed -f $(HANDOFF_BUDGET_FAULT) $(HANDOFF)/trk_top_func.sdc > $(HANDOFF_FAULT_DIR)/budget/trk_top_func.sdc
	@cmp -s $(HANDOFF)/trk_top_func.sdc $(HANDOFF_FAULT_DIR)/budget/trk_top_func.sdc && { echo "$(HANDOFF_BUDGET_FAULT) changed nothing"; exit 1; } || true
	@if HANDOFF_CHECK=budgets_func_tt_fresh HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/budget \
		HANDOFF_CHECK_SDC=$(HANDOFF_FAULT_DIR)/budget/trk_top_func.sdc $(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl \
		> $(HANDOFF_FAULT_DIR)/budget/check.log 2>&1; then \
		echo "the budget check passed core_clk budgets counted from an early register"; exit 1; fi
	@grep -E '^fail' $(HANDOFF_FAULT_DIR)/budget/check.log
	@grep -q '^fail budgets_func_tt_fresh: setup from hit_data differs by [-+][0-9.]* ps' $(HANDOFF_FAULT_DIR)/budget/check.log

# The arc check must fail on the ss aged view with the aged derate taken out
# of the hit_ready arcs again.
HANDOFF_ARC_FAULT = tests/cases/handoff_arc_underated.awk

handoff-arc-fault: $(HANDOFF)/trk_top_ss_aged.lib $(HANDOFF)/trk_top_slow.spef $(HANDOFF_MODEL_SDC) $(FLOW_BUILD)/5_route.odb \
		flow/handoff_check.tcl $(HANDOFF_ARC_FAULT)
	@rm -rf $(HANDOFF_FAULT_DIR)/arc
	@mkdir -p $(HANDOFF_FAULT_DIR)/arc
	awk -f $(HANDOFF_ARC_FAULT) $(HANDOFF)/trk_top_ss_aged.lib > $(HANDOFF_FAULT_DIR)/arc/trk_top_ss_aged.lib
	@cmp -s $(HANDOFF)/trk_top_ss_aged.lib $(HANDOFF_FAULT_DIR)/arc/trk_top_ss_aged.lib && { echo "$(HANDOFF_ARC_FAULT) changed nothing"; exit 1; } || true
	@HANDOFF_CHECK=model_ss_aged HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/arc HANDOFF_LIB=$(HANDOFF_FAULT_DIR)/arc/trk_top_ss_aged.lib \
		$(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl > $(HANDOFF_FAULT_DIR)/arc/model.log 2>&1 \
		|| { tail -5 $(HANDOFF_FAULT_DIR)/arc/model.log; exit 1; }
	@if HANDOFF_CHECK=arc_ss_aged HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/arc $(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl \
		> $(HANDOFF_FAULT_DIR)/arc/check.log 2>&1; then \
		echo "the arc check passed a view without the aged derate on hit_ready"; exit 1; fi
	@grep -E '^fail' $(HANDOFF_FAULT_DIR)/arc/check.log
	@grep -q '^fail trk_top_ss_aged.lib: core_clk to hit_ready (max) is -[0-9.]* ps off the block' $(HANDOFF_FAULT_DIR)/arc/check.log

# arrivals of every clock tree cell and clock pin of a checkpoint, for the
# stage budget of the clock tree reference
STAGES_CHECKPOINT ?= 4_cts
STAGES_SPEF ?=
STAGES_REPORT ?= $(FLOW_BUILD)/reports/$(STAGES_CHECKPOINT)_clock_stages.txt
.PHONY: clock-stages
clock-stages:
	@mkdir -p $(dir $(STAGES_REPORT)) $(FLOW_LOGS)
	STAGES_CHECKPOINT=$(STAGES_CHECKPOINT) STAGES_SPEF=$(STAGES_SPEF) STAGES_REPORT=$(STAGES_REPORT) \
		$(PNR) flow/report_clock_stages.tcl > $(FLOW_LOGS)/clock_stages_$(STAGES_CHECKPOINT).log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/clock_stages_$(STAGES_CHECKPOINT).log; exit 1; }
	@wc -l < $(STAGES_REPORT)

# The arc check must fail on the ss aged view with the aged derate taken out
# of the core_clk clock tree arcs again, and on those alone.
HANDOFF_TREE_FAULT = tests/cases/handoff_tree_underated.awk

handoff-tree-fault: $(HANDOFF)/trk_top_ss_aged.lib $(HANDOFF)/trk_top_slow.spef $(HANDOFF_MODEL_SDC) $(FLOW_BUILD)/5_route.odb \
		flow/handoff_check.tcl $(HANDOFF_TREE_FAULT)
	@rm -rf $(HANDOFF_FAULT_DIR)/tree
	@mkdir -p $(HANDOFF_FAULT_DIR)/tree
	awk -f $(HANDOFF_TREE_FAULT) $(HANDOFF)/trk_top_ss_aged.lib > $(HANDOFF_FAULT_DIR)/tree/trk_top_ss_aged.lib
	@cmp -s $(HANDOFF)/trk_top_ss_aged.lib $(HANDOFF_FAULT_DIR)/tree/trk_top_ss_aged.lib && { echo "$(HANDOFF_TREE_FAULT) changed nothing"; exit 1; } || true
	@HANDOFF_CHECK=model_ss_aged HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/tree HANDOFF_LIB=$(HANDOFF_FAULT_DIR)/tree/trk_top_ss_aged.lib \
		$(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl > $(HANDOFF_FAULT_DIR)/tree/model.log 2>&1 \
		|| { tail -5 $(HANDOFF_FAULT_DIR)/tree/model.log; exit 1; }
	@if HANDOFF_CHECK=arc_ss_aged HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/tree $(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check.tcl \
		> $(HANDOFF_FAULT_DIR)/tree/check.log 2>&1; then \
		echo "the arc check passed a view without the aged derate on the core_clk clock tree"; exit 1; fi
	@grep -E '^fail' $(HANDOFF_FAULT_DIR)/tree/check.log
	@grep -q '^fail trk_top_ss_aged.lib: core_clk clock tree (rise, max) is -[0-9.]* ps off the block' $(HANDOFF_FAULT_DIR)/tree/check.log
	@! grep -q '^fail trk_top_ss_aged.lib: core_clk to ' $(HANDOFF_FAULT_DIR)/tree/check.log

# worst setup path of each group at ss, aged, on a stage's database
GROUPS_STAGE ?= 3_place
GROUPS_PROPAGATED ?= 0
.PHONY: report-path-groups
report-path-groups: $(FLOW_BUILD)/$(GROUPS_STAGE).odb flow/report_path_groups.tcl
	GROUPS_STAGE=$(GROUPS_STAGE) GROUPS_PROPAGATED=$(GROUPS_PROPAGATED) GROUPS_OUT=$(FLOW_BUILD)/reports/$(GROUPS_STAGE)_groups.txt \
		$(PNR) flow/report_path_groups.tcl > $(FLOW_LOGS)/$(GROUPS_STAGE)_groups.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/$(GROUPS_STAGE)_groups.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/$(GROUPS_STAGE)_groups.txt
