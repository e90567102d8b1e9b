# own checks on the clock tree, the routed trunk and the routing layers
# CLOCK_LAYOUT and TRUNK_LAYOUT name another .odb or .def, such as the final one. The layer check reads
# TRUNK_LAYOUT too, and its bad input the placed DEF (PLACED_DEF) as a layout without signal wires.
CLOCK_LAYOUT ?= $(FLOW_BUILD)/4_cts.odb
TRUNK_LAYOUT ?= $(FLOW_BUILD)/5_route.odb
TRUNK_DEF = $(basename $(TRUNK_LAYOUT)).def
CHECKS_BUILD = $(BUILD)/checks
CLOCK_FAULT = tests/cases/late_read_register.tcl
CLOCK_BRANCH_FAULT = tests/cases/read_register_other_branch.tcl
TRUNK_FAULT = tests/cases/trunk_narrowed.sed
LAYER_FAULT = tests/cases/signal_on_met5.awk
PLACED_DEF ?= $(FLOW_BUILD)/3_place.def

.PHONY: own-checks check-clocks check-clocks-fault check-clocks-branch-fault check-trunk check-trunk-fault check-layers check-layers-fault

own-checks: scan-sim scan-sim-fault check-clocks check-clocks-fault check-clocks-branch-fault check-trunk check-trunk-fault check-layers check-layers-fault \
	sram-read-sim sram-read-sim-fault sram-read-sim-period-fault

# insertion, skew and SRAM read registers at every corner, fresh and aged
check-clocks: $(CLOCK_LAYOUT) flow/check_clocks.tcl flow/clock_paths.tcl
	@mkdir -p $(CHECKS_BUILD)/clocks
	@CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_REPORT=$(CHECKS_BUILD)/clocks/clocks.rpt $(PNR) flow/check_clocks.tcl \
		> $(CHECKS_BUILD)/clocks/check.log 2>&1; status=$$?; \
		grep -E '^(pass|fail|Error)' $(CHECKS_BUILD)/clocks/check.log; exit $$status

# the check must fail with one read register clocked late
check-clocks-fault: $(CLOCK_LAYOUT) flow/check_clocks.tcl flow/clock_paths.tcl $(CLOCK_FAULT)
	@mkdir -p $(CHECKS_BUILD)/clocks/fault
	FAULT_LAYOUT=$(CLOCK_LAYOUT) FAULT_OUT=$(CHECKS_BUILD)/clocks/fault/late_read_register.def $(PNR) $(CLOCK_FAULT) \
		> $(CHECKS_BUILD)/clocks/fault/make.log 2>&1 || { tail -5 $(CHECKS_BUILD)/clocks/fault/make.log; exit 1; }
	@if CHECK_LAYOUT=$(CHECKS_BUILD)/clocks/fault/late_read_register.def CHECK_REPORT=$(CHECKS_BUILD)/clocks/fault/clocks.rpt \
		$(PNR) flow/check_clocks.tcl > $(CHECKS_BUILD)/clocks/fault/check.log 2>&1; then \
		echo "the clock check passed a read register clocked late"; exit 1; fi
	@grep -E '^fail read_register .* u_lookup.u_table_low.read_data1\[0\]' $(CHECKS_BUILD)/clocks/fault/check.log

# The check must fail on a read register moved to the clock of another branch, with a negative margin
# at that register and a common point other than the one it has in the layout itself.
BRANCH_REGISTER = u_lookup.u_table_low.read_data1[0]$$_DFF_P_/CLK
BRANCH_BUILD = $(CHECKS_BUILD)/clocks/branch_fault
check-clocks-branch-fault: $(CLOCK_LAYOUT) flow/check_clocks.tcl flow/clock_paths.tcl $(CLOCK_BRANCH_FAULT)
	@test -s $(CHECKS_BUILD)/clocks/clocks_read.rpt || { echo "no $(CHECKS_BUILD)/clocks/clocks_read.rpt: run make check-clocks first"; exit 1; }
	@mkdir -p $(BRANCH_BUILD)
	FAULT_LAYOUT=$(CLOCK_LAYOUT) FAULT_OUT=$(BRANCH_BUILD)/other_branch.def $(PNR) $(CLOCK_BRANCH_FAULT) \
		> $(BRANCH_BUILD)/make.log 2>&1 || { tail -5 $(BRANCH_BUILD)/make.log; exit 1; }
	@grep '^moved' $(BRANCH_BUILD)/make.log
	@if CHECK_LAYOUT=$(BRANCH_BUILD)/other_branch.def CHECK_REPORT=$(BRANCH_BUILD)/clocks.rpt \
		$(PNR) flow/check_clocks.tcl > $(BRANCH_BUILD)/check.log 2>&1; then \
		echo "the clock check passed a read register on another branch"; exit 1; fi
	@awk -v register='$(BRANCH_REGISTER)' ' \
		FILENAME == ARGV[1] && $$3 == register { before = $$5 } \
		FILENAME == ARGV[2] && $$3 == register { rows++; after = $$5; if ($$11 < 0) short++; \
			if (least == "" || $$11 < least) least = $$11 } \
		END { \
			if (!rows) { print "fail: no row of " register; exit 1 } \
			printf "%s: common point %s in the layout, %s with the fault; short at %d of %d corners, least margin %+.3f ns\n", \
				register, before, after, short, rows, least; \
			exit !(short > 0 && after != before) }' \
		$(CHECKS_BUILD)/clocks/clocks_read.rpt $(BRANCH_BUILD)/clocks_read.rpt

# trunk layers and width
check-trunk: $(TRUNK_LAYOUT) flow/check_trunk.tcl
	@mkdir -p $(CHECKS_BUILD)/trunk
	@CHECK_LAYOUT=$(TRUNK_LAYOUT) CHECK_REPORT=$(CHECKS_BUILD)/trunk/trunk.rpt $(PNR) flow/check_trunk.tcl \
		> $(CHECKS_BUILD)/trunk/check.log 2>&1; status=$$?; \
		grep -E '^(pass|fail|Error)' $(CHECKS_BUILD)/trunk/check.log; exit $$status

# the check must find one more wire off the rule with one trunk wire narrowed
OFF_RULE = '^(off the trunk layers|[0-9.]+ um wide)'
check-trunk-fault: $(TRUNK_DEF) flow/check_trunk.tcl $(TRUNK_FAULT)
	@mkdir -p $(CHECKS_BUILD)/trunk/fault
	sed -f $(TRUNK_FAULT) $(TRUNK_DEF) > $(CHECKS_BUILD)/trunk/fault/narrowed.def
	@cmp -s $(TRUNK_DEF) $(CHECKS_BUILD)/trunk/fault/narrowed.def && { echo "$(TRUNK_FAULT) changed nothing"; exit 1; } || true
	@CHECK_LAYOUT=$(TRUNK_DEF) CHECK_REPORT=$(CHECKS_BUILD)/trunk/fault/unchanged.rpt $(PNR) flow/check_trunk.tcl \
		> $(CHECKS_BUILD)/trunk/fault/unchanged.log 2>&1; \
		grep -q '^pass trunk_routed' $(CHECKS_BUILD)/trunk/fault/unchanged.log || { tail -5 $(CHECKS_BUILD)/trunk/fault/unchanged.log; exit 1; }
	@if CHECK_LAYOUT=$(CHECKS_BUILD)/trunk/fault/narrowed.def CHECK_REPORT=$(CHECKS_BUILD)/trunk/fault/trunk.rpt \
		$(PNR) flow/check_trunk.tcl > $(CHECKS_BUILD)/trunk/fault/check.log 2>&1; then \
		echo "the trunk check passed a narrowed trunk wire"; exit 1; fi
	@grep -E '^fail trunk_wires' $(CHECKS_BUILD)/trunk/fault/check.log
	@before=$$(grep -cE $(OFF_RULE) $(CHECKS_BUILD)/trunk/fault/unchanged.rpt); \
		after=$$(grep -cE $(OFF_RULE) $(CHECKS_BUILD)/trunk/fault/trunk.rpt); \
		echo "wires off the trunk rule: $$before in the layout, $$after with one narrowed"; test $$after -gt $$before

# no net but the trunk above met4
check-layers: $(TRUNK_LAYOUT) flow/check_layers.tcl
	@mkdir -p $(CHECKS_BUILD)/layers
	@CHECK_LAYOUT=$(TRUNK_LAYOUT) CHECK_REPORT=$(CHECKS_BUILD)/layers/layers.rpt $(PNR) flow/check_layers.tcl \
		> $(CHECKS_BUILD)/layers/check.log 2>&1; status=$$?; \
		grep -E '^(pass|fail|Error)' $(CHECKS_BUILD)/layers/check.log; exit $$status

# The check must name the net of one signal wire moved to met5, which the unchanged DEF does not list,
# and must refuse a placed layout, which has no signal wires.
LAYER_FAULT_BUILD = $(CHECKS_BUILD)/layers/fault
check-layers-fault: $(TRUNK_DEF) $(PLACED_DEF) flow/check_layers.tcl $(LAYER_FAULT)
	@mkdir -p $(LAYER_FAULT_BUILD)
	awk -v net_file=$(LAYER_FAULT_BUILD)/net.txt -f $(LAYER_FAULT) $(TRUNK_DEF) > $(LAYER_FAULT_BUILD)/signal_on_met5.def
	@CHECK_LAYOUT=$(TRUNK_DEF) CHECK_REPORT=$(LAYER_FAULT_BUILD)/unchanged.rpt $(PNR) flow/check_layers.tcl \
		> $(LAYER_FAULT_BUILD)/unchanged.log 2>&1; \
		grep -q '^pass signals_routed' $(LAYER_FAULT_BUILD)/unchanged.log || { tail -5 $(LAYER_FAULT_BUILD)/unchanged.log; exit 1; }
	@if CHECK_LAYOUT=$(LAYER_FAULT_BUILD)/signal_on_met5.def CHECK_REPORT=$(LAYER_FAULT_BUILD)/layers.rpt \
		$(PNR) flow/check_layers.tcl > $(LAYER_FAULT_BUILD)/check.log 2>&1; then \
		echo "the layer check passed a signal wire on met5"; exit 1; fi
	@net=$$(cat $(LAYER_FAULT_BUILD)/net.txt); \
		if grep -qF "above met4: $$net," $(LAYER_FAULT_BUILD)/unchanged.rpt; then \
			echo "$$net is above met4 in the unchanged layout too"; exit 1; fi; \
		grep -E '^fail signal_layers' $(LAYER_FAULT_BUILD)/check.log | grep -F -- "$$net" \
			|| { echo "the layer check did not name $$net"; tail -5 $(LAYER_FAULT_BUILD)/check.log; exit 1; }
	@if CHECK_LAYOUT=$(PLACED_DEF) CHECK_REPORT=$(LAYER_FAULT_BUILD)/placed.rpt \
		$(PNR) flow/check_layers.tcl > $(LAYER_FAULT_BUILD)/placed.log 2>&1; then \
		echo "the layer check passed a layout without signal wires"; exit 1; fi
	@grep -E '^fail signals_routed' $(LAYER_FAULT_BUILD)/placed.log

# wiring of the metal-only ECO against the layout that it starts from
# The DEFs are read as they stand and are no prerequisites, so that the check never rebuilds the base layout.
WIRING_BASE ?= $(BUILD)/flow/final.def
WIRING_LAYOUT ?= $(BUILD)/r1.3/eco/final.def
WIRING_TOUCHED ?= $(BUILD)/r1.3/eco/touched_nets.txt
WIRING_BUILD = $(CHECKS_BUILD)/wiring
WIRING_FAULT = tests/cases/wiring_moved_point.awk
COMPARE_WIRING = python3 flow/compare_wiring.py --lef $(TECH_LEF) --touched $(WIRING_TOUCHED) $(WIRING_BASE)

.PHONY: check-wiring check-wiring-fault
check-wiring: flow/compare_wiring.py
	@mkdir -p $(WIRING_BUILD)
	@$(COMPARE_WIRING) $(WIRING_LAYOUT) --report $(WIRING_BUILD)/wiring.rpt

# The check must name the net of one wire point moved by a track in a copy of the ECO's DEF, a net that
# it does not name on the DEF itself.
WIRING_FAULT_BUILD = $(WIRING_BUILD)/fault
check-wiring-fault: flow/compare_wiring.py $(WIRING_FAULT)
	@mkdir -p $(WIRING_FAULT_BUILD)
	awk -v net_file=$(WIRING_FAULT_BUILD)/net.txt -f $(WIRING_FAULT) $(WIRING_TOUCHED) $(WIRING_LAYOUT) \
		> $(WIRING_FAULT_BUILD)/moved_point.def
	@$(COMPARE_WIRING) $(WIRING_LAYOUT) > $(WIRING_FAULT_BUILD)/unchanged.log; \
		net=$$(cat $(WIRING_FAULT_BUILD)/net.txt); \
		if grep -qF -- " $$net: " $(WIRING_FAULT_BUILD)/unchanged.log; then \
			echo "$$net fails in the ECO's DEF itself"; exit 1; fi
	@if $(COMPARE_WIRING) $(WIRING_FAULT_BUILD)/moved_point.def > $(WIRING_FAULT_BUILD)/check.log; then \
		echo "the wiring check passed a moved wire point"; exit 1; fi
	@grep -E '^nets compared' $(WIRING_FAULT_BUILD)/check.log
	@net=$$(cat $(WIRING_FAULT_BUILD)/net.txt); \
		grep -F -- "fail wiring $$net: not touched" $(WIRING_FAULT_BUILD)/check.log \
			|| { echo "the wiring check did not name $$net"; tail -5 $(WIRING_FAULT_BUILD)/check.log; exit 1; }

# worst path of each group in func_aged at ss, and the same paths fresh
# TIMING_RUN names the folder of a sign-off run and RUN_NAME the run in the report.
TIMING_RUN ?= $(BUILD)/signoff/trk_top_90mhz
TIMING_CORNER = ss_100C_1v60
RUN_NAME ?= $(TIMING_RUN)
TIMING_BUILD = $(BUILD)/timing
TIMING_REPORT = $(TIMING_BUILD)/timing_func_aged.rst
TIMING_FORMAT = python3 flow/timing_groups.py
# Sign-off's own timer, because the place and route tool picks another reference register for the port
# budgets of the SDC (Tools, Timing report).
TIMER_THREADS ?= $(THREADS)
TIMER = openroad -no_init -no_splash -exit -threads $(TIMER_THREADS)

define timing_session
	TIMING_SIGNOFF_SCRIPT=$(TIMING_RUN)/timing/func_$(1)/$(TIMING_CORNER)/sta.tcl TIMING_AGING=$(1) \
		TIMING_OUT=$(TIMING_BUILD)/func_$(1) $(2) $(TIMER) flow/report_timing_groups.tcl > $(TIMING_BUILD)/func_$(1).log 2>&1 \
		|| { grep -E '^(Error|\[ERROR)' $(TIMING_BUILD)/func_$(1).log; exit 1; }
endef

.PHONY: report-timing report-timing-fault
report-timing: flow/report_timing_groups.tcl flow/timing_groups.py
	@rm -rf $(TIMING_BUILD)
	@mkdir -p $(TIMING_BUILD)
	$(call timing_session,aged)
	$(TIMING_FORMAT) paths $(TIMING_BUILD)/func_aged > $(TIMING_BUILD)/paths.txt
	$(call timing_session,fresh,TIMING_PATHS=$(TIMING_BUILD)/paths.txt)
	$(TIMING_FORMAT) rst $(TIMING_BUILD)/func_aged $(TIMING_BUILD)/func_fresh --run "$(RUN_NAME)" \
		--corner $(TIMING_CORNER) --signoff-report $(TIMING_RUN)/report.json --out $(TIMING_REPORT)
	@echo "wrote $(TIMING_REPORT)"

# The report must fail with the ring's setup report emptied, and with the cell cut off the first Q pin of
# the register to register report.
TIMING_FAULT_BUILD = $(BUILD)/timing-fault
report-timing-fault: flow/timing_groups.py
	@test -s $(TIMING_REPORT) || { echo "no $(TIMING_REPORT): run make report-timing first"; exit 1; }
	@rm -rf $(TIMING_FAULT_BUILD)
	@mkdir -p $(TIMING_FAULT_BUILD)
	cp -r $(TIMING_BUILD)/func_aged $(TIMING_FAULT_BUILD)/missing
	echo "No paths found." > $(TIMING_FAULT_BUILD)/missing/ring_setup.txt
	@if $(TIMING_FORMAT) rst $(TIMING_FAULT_BUILD)/missing $(TIMING_BUILD)/func_fresh --run fault \
		--out $(TIMING_FAULT_BUILD)/missing.rst 2> $(TIMING_FAULT_BUILD)/missing.log; then \
		echo "the report passed a group without a path"; exit 1; fi
	@grep -x 'missing: ring setup' $(TIMING_FAULT_BUILD)/missing.log
	@grep -q 'MISSING' $(TIMING_FAULT_BUILD)/missing.rst
	cp -r $(TIMING_BUILD)/func_aged $(TIMING_FAULT_BUILD)/cut
	sed -i '0,/\/Q (/s/\/Q ([^ ]*)$$/\/Q/' $(TIMING_FAULT_BUILD)/cut/reg2reg_setup.txt
	@cmp -s $(TIMING_BUILD)/func_aged/reg2reg_setup.txt $(TIMING_FAULT_BUILD)/cut/reg2reg_setup.txt \
		&& { echo "the cut changed nothing"; exit 1; } || true
	@if $(TIMING_FORMAT) rst $(TIMING_FAULT_BUILD)/cut $(TIMING_BUILD)/func_fresh --run fault \
		--out $(TIMING_FAULT_BUILD)/cut.rst 2> $(TIMING_FAULT_BUILD)/cut.log; then \
		echo "the report passed a line it cannot read"; exit 1; fi
	@grep 'unparsed line' $(TIMING_FAULT_BUILD)/cut.log

# worst transition of every pin in each mode and corner of a sign-off run
# TRANSITION_RUN names the run folder, and TRANSITION_LAYOUT a copy of its layout in which the nets
# keep their names. Two sessions run at once with two threads each.
# The limits are read from the grade step's file that the constraints source, as it stands. It is no
# prerequisite, so that the check judges against the limits that the sessions were timed with.
TRANSITION_RUN ?= $(BUILD)/signoff/trk_top_90mhz
TRANSITION_LIMITS ?= $(GRADE_DIR)/limits.sdc
TRANSITION_LAYOUT ?=
TRANSITION_BUILD = $(CHECKS_BUILD)/transition
TRANSITION_OUT ?= $(TRANSITION_BUILD)/layout
TRANSITION_MODES = func_aged func_fresh shift_aged shift_fresh
TRANSITION_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TRANSITION_JUDGE_SESSIONS = python3 flow/transition_check.py --modes $(TRANSITION_MODES) --corners $(TRANSITION_CORNERS) \
	--sram-cell $(SRAM_CELL)
TRANSITION_JUDGE = $(TRANSITION_JUDGE_SESSIONS) --limits $(TRANSITION_LIMITS)
TRANSITION_SCRIPTS = flow/check_transition.tcl flow/signoff_session.tcl flow/transition_check.py

.PHONY: check-transition check-transition-fault
check-transition: TIMER_THREADS = 2
check-transition: $(TRANSITION_SCRIPTS)
	@rm -rf $(TRANSITION_OUT)
	@mkdir -p $(TRANSITION_OUT)
	@for mode in $(TRANSITION_MODES); do for corner in $(TRANSITION_CORNERS); do echo $$mode $$corner; done; done \
		| xargs -P 2 -L 1 sh -c 'TRANSITION_SCRIPT=$(TRANSITION_RUN)/timing/$$0/$$1/sta.tcl TRANSITION_LAYOUT=$(TRANSITION_LAYOUT) \
			TRANSITION_OUT=$(TRANSITION_OUT)/$$0_$$1.tsv $(TIMER) flow/check_transition.tcl > $(TRANSITION_OUT)/$$0_$$1.log 2>&1 \
			|| echo "session $$0 $$1 stopped: $$(grep -m1 -E "^(Error|\[ERROR)" $(TRANSITION_OUT)/$$0_$$1.log)"'
	@$(TRANSITION_JUDGE) $(TRANSITION_OUT) --report $(TRANSITION_OUT)/transition.rpt

# The check must fail on each bad input, a copy of the run's layout with the cells of a case file resized,
# at the pin that the case expects. That pin must not fail in the layout itself, and every session of the
# copy must be judged on as many clock and other pins as the layout. The judge must then refuse the
# layout's own tables with the last session removed and one line of the first cut short. On the layout's
# tables, it must refuse a copy of the limits without one line or with one in another form before it reads
# a session, and must fail clock pins against the lower clock limit of a third copy.
TRANSITION_FAULTS = tests/cases/transition_trunk_repeater.cells tests/cases/transition_data_driver.cells
TRANSITION_LIMIT_FAULTS = tests/cases/limits_no_clock_path.sed tests/cases/limits_data_other_form.sed
TRANSITION_LIMIT_TIGHT = tests/cases/limits_tight_clock.sed
TRANSITION_FAULT_BUILD = $(TRANSITION_BUILD)/fault
TRANSITION_TABLES = $(TRANSITION_FAULT_BUILD)/tables
TRANSITION_FIRST = $(firstword $(TRANSITION_MODES))_$(firstword $(TRANSITION_CORNERS))
check-transition-fault: TIMER_THREADS = 2
check-transition-fault: $(TRANSITION_SCRIPTS) tests/resize_cells.tcl $(TRANSITION_FAULTS) $(TRANSITION_LIMIT_FAULTS) \
		$(TRANSITION_LIMIT_TIGHT)
	@test -s $(TRANSITION_OUT)/transition.rpt || { echo "no $(TRANSITION_OUT)/transition.rpt: run make check-transition first"; exit 1; }
	@test $$(grep -c '^counts' $(TRANSITION_OUT)/transition.rpt) -eq $$(( $(words $(TRANSITION_MODES)) * $(words $(TRANSITION_CORNERS)) )) \
		|| { echo "$(TRANSITION_OUT)/transition.rpt does not count every session"; exit 1; }
	@mkdir -p $(TRANSITION_FAULT_BUILD)
	@for fault in $(TRANSITION_FAULTS); do \
		name=$(TRANSITION_FAULT_BUILD)/$$(basename $$fault .cells); \
		pin=$$(awk '$$1 == "expect" { print $$2 }' $$fault); \
		test -n "$$pin" || { echo "$$fault expects no pin"; exit 1; }; \
		FAULT_LAYOUT=$(TRANSITION_RUN)/layout/final.odb FAULT_CELLS=$$fault FAULT_OUT=$$name.odb \
			$(TIMER) tests/resize_cells.tcl > $$name.resize.log 2>&1 || { tail -5 $$name.resize.log; exit 1; }; \
		grep '^resized' $$name.resize.log; \
		if grep -E '^fail transition' $(TRANSITION_OUT)/transition.rpt | grep -qF " $$pin "; then \
			echo "$$pin fails in the layout itself"; exit 1; fi; \
		if $(MAKE) -s check-transition TRANSITION_LAYOUT=$$name.odb TRANSITION_OUT=$$name > $$name.log 2>&1; then \
			echo "the transition check passed $$fault"; exit 1; fi; \
		grep -E '^fail transition' $$name.log | grep -F " $$pin " \
			|| { echo "the transition check did not name $$pin"; tail -5 $$name.log; exit 1; }; \
		diff <(grep '^counts' $(TRANSITION_OUT)/transition.rpt) <(grep '^counts' $$name/transition.rpt) \
			|| { echo "$$fault was judged on other sessions or counts of pins than the layout"; exit 1; }; \
		rm $$name.odb; \
	done
	@rm -rf $(TRANSITION_TABLES) && mkdir -p $(TRANSITION_TABLES)
	@ln $(TRANSITION_OUT)/*.tsv $(TRANSITION_TABLES)/
	@rm $(TRANSITION_TABLES)/$(lastword $(TRANSITION_MODES))_$(lastword $(TRANSITION_CORNERS)).tsv
	@rm $(TRANSITION_TABLES)/$(TRANSITION_FIRST).tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "pin" && !cut { NF--; cut = 1 } { print }' $(TRANSITION_OUT)/$(TRANSITION_FIRST).tsv \
		> $(TRANSITION_TABLES)/$(TRANSITION_FIRST).tsv
	@if $(TRANSITION_JUDGE) $(TRANSITION_TABLES) --report $(TRANSITION_TABLES)/transition.rpt > $(TRANSITION_TABLES).log; then \
		echo "the transition check passed a missing session and a cut line"; exit 1; fi
	@grep -E '^fail transition .*: no session table' $(TRANSITION_TABLES).log
	@grep -E '^fail transition .*: unparsed line' $(TRANSITION_TABLES).log
	@for fault in $(TRANSITION_LIMIT_FAULTS) $(TRANSITION_LIMIT_TIGHT); do \
		name=$(TRANSITION_FAULT_BUILD)/$$(basename $$fault .sed); \
		sed -f $$fault $(TRANSITION_LIMITS) > $$name.sdc || exit 1; \
		if cmp -s $(TRANSITION_LIMITS) $$name.sdc; then echo "$$fault changed nothing"; exit 1; fi; \
		if $(TRANSITION_JUDGE_SESSIONS) --limits $$name.sdc $(TRANSITION_OUT) --report $$name.rpt > $$name.log; then \
			echo "the transition check passed $$fault"; exit 1; fi; \
	done
	@for fault in $(TRANSITION_LIMIT_FAULTS); do \
		name=$(TRANSITION_FAULT_BUILD)/$$(basename $$fault .sed); \
		grep -E '^fail transition limits: ' $$name.log || { echo "$$fault failed for another reason"; tail -3 $$name.log; exit 1; }; \
		if grep -q '^session' $$name.log; then echo "the judge read sessions with $$fault"; exit 1; fi; \
	done
	@name=$(TRANSITION_FAULT_BUILD)/$$(basename $(TRANSITION_LIMIT_TIGHT) .sed); \
		grep -E '^limits: ' $$name.log; \
		over=$$(grep -cE '^fail transition .* clock [0-9.]+ ns over 0\.100 ns' $$name.log); \
		test $$over -gt 0 || { echo "no clock pin failed against 0.1 ns"; tail -3 $$name.log; exit 1; }; \
		echo "$$over clock pins over 0.1 ns in the sessions of $(TRANSITION_OUT)"

# clock transition of the route stage, measured as the transition check measures it
# The routed DEF is extracted by the open timer with the via resistances of sign-off's extraction and the
# kit's maximum rules, and its func_aged session at ss is judged by the transition check's own scripts.
ROUTE_TRANSITION = $(FLOW_BUILD)/transition
ROUTE_CUT_RESISTANCES = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
ROUTE_TRANSITION_SESSION = func_aged ss_100C_1v60 aged

$(FLOW_BUILD)/5_route.def: $(FLOW_BUILD)/5_route.odb

$(ROUTE_TRANSITION)/transition.rpt: $(FLOW_BUILD)/5_route.def flow/route_extract.tcl $(TRANSITION_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_OUT=$(@D)/5_route RCX_CUT_RESISTANCES="$(ROUTE_CUT_RESISTANCES)" \
		$(TIMER) flow/route_extract.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }
	@set -- $(ROUTE_TRANSITION_SESSION); { \
		echo 'set ::so::libs [list $(abspath $(LIB_SLOW)) $(abspath $(SRAM_LIB))]'; \
		echo 'set ::so::odb $(abspath $(@D))/5_route.odb'; \
		echo 'set ::so::spef $(abspath $(@D))/5_route.spef'; \
		echo 'set ::so::sdc [list $(abspath constraints/func.sdc)]'; \
		echo "set ::so::vars [list AGING $$3 SIGNOFF_CORNER $$2 SIGNOFF_MODE $$1]"; \
		echo 'set ::so::root $(CURDIR)'; \
	} > $(@D)/session.tcl
	@set -- $(ROUTE_TRANSITION_SESSION); TRANSITION_SCRIPT=$(@D)/session.tcl TRANSITION_OUT=$(@D)/$$1_$$2.tsv \
		$(TIMER) flow/check_transition.tcl > $(@D)/session.log 2>&1 || { grep -m1 -E '^(Error|\[ERROR)' $(@D)/session.log; exit 1; }
	@set -- $(ROUTE_TRANSITION_SESSION); python3 flow/transition_check.py --modes $$1 --corners $$2 \
		--limits $(TRANSITION_LIMITS) --sram-cell $(SRAM_CELL) $(@D) --report $@.new | tee $(@D)/judge.log; \
		status=$${PIPESTATUS[0]}; mv $@.new $@; exit $$status

route-transition: $(ROUTE_TRANSITION)/transition.rpt

.PHONY: route-transition

# delays of the routed layout at ss and ff for the SRAM read-register simulation
SDF_LAYOUT ?= $(FLOW_BUILD)/5_route.odb
SDF_BUILD = $(CHECKS_BUILD)/sram_read

$(SDF_BUILD)/trk_top_slow.sdf $(SDF_BUILD)/trk_top_fast.sdf &: $(SDF_LAYOUT) flow/write_sdf.tcl
	@mkdir -p $(SDF_BUILD)
	SDF_LAYOUT=$(SDF_LAYOUT) SDF_OUT=$(SDF_BUILD)/trk_top AGING=aged $(PNR) flow/write_sdf.tcl > $(SDF_BUILD)/sdf.log 2>&1 \
		|| { tail -5 $(SDF_BUILD)/sdf.log; exit 1; }

sdf: $(SDF_BUILD)/trk_top_slow.sdf $(SDF_BUILD)/trk_top_fast.sdf

.PHONY: sdf

# endpoints under each path exception, by mode, against sign-off's excepted_endpoints
# EXCEPTION_CONFIG gives the modes and the name of the recorded figure; EXCEPTION_FIGURE may
# name a sign-off report instead (--signoff build/signoff/NAME/report.json).
EXCEPTION_LAYOUT ?= $(FLOW_BUILD)/final.def
EXCEPTION_CONFIG ?= signoff/trk_top_90mhz.toml
EXCEPTION_FIGURE ?= --record runs/signoff.csv
EXCEPTION_BUILD = $(CHECKS_BUILD)/exceptions
EXCEPTION_OUT ?= $(EXCEPTION_BUILD)/layout
EXCEPTION_EXTRA_SDC ?=
EXCEPTION_FAULT = tests/cases/exception_no_endpoint.sdc
EXCEPTIONS = python3 flow/exception_endpoints.py

.PHONY: exception-endpoints exception-endpoints-fault exception-table
exception-endpoints: $(EXCEPTION_LAYOUT) $(EXCEPTION_CONFIG) flow/exception_endpoints.tcl flow/exception_endpoints.py
	@rm -rf $(EXCEPTION_OUT)
	@mkdir -p $(EXCEPTION_OUT)
	@$(EXCEPTIONS) modes $(EXCEPTION_CONFIG) | sed 's|$$|$(if $(EXCEPTION_EXTRA_SDC),\t$(EXCEPTION_EXTRA_SDC))|' \
		> $(EXCEPTION_OUT)/modes.txt
	@while IFS=$$'\t' read -r mode aging sdc; do \
		EXCEPTION_LAYOUT=$(EXCEPTION_LAYOUT) EXCEPTION_MODE=$$mode EXCEPTION_AGING=$$aging \
			EXCEPTION_SDC="$$(echo $$sdc | tr '\t' ' ')" EXCEPTION_OUT=$(EXCEPTION_OUT)/$$mode.tsv \
			$(PNR) flow/exception_endpoints.tcl > $(EXCEPTION_OUT)/$$mode.log 2>&1 \
			|| { grep -E '^(Error|\[ERROR)' $(EXCEPTION_OUT)/$$mode.log || tail -5 $(EXCEPTION_OUT)/$$mode.log; exit 1; }; \
	done < $(EXCEPTION_OUT)/modes.txt
	$(EXCEPTIONS) total $(EXCEPTION_CONFIG) $(EXCEPTION_OUT) $(EXCEPTION_FIGURE) | tee $(EXCEPTION_OUT)/total.txt; \
		exit $${PIPESTATUS[0]}

# The count must fail on an added false path that covers no endpoint, and its total must fail
# against the figure of another release.
EXCEPTION_FAULT_OUT = $(EXCEPTION_BUILD)/fault
EXCEPTION_OTHER_CONFIG ?= signoff/trk_top_1_0.toml
exception-endpoints-fault: $(EXCEPTION_LAYOUT) flow/exception_endpoints.tcl flow/exception_endpoints.py $(EXCEPTION_FAULT)
	@mkdir -p $(EXCEPTION_BUILD)
	@if $(MAKE) -s exception-endpoints EXCEPTION_EXTRA_SDC=$(EXCEPTION_FAULT) EXCEPTION_OUT=$(EXCEPTION_FAULT_OUT) \
		> $(EXCEPTION_BUILD)/fault.log 2>&1; then echo "the count passed an exception without endpoints"; exit 1; fi
	@grep -E '^fail exception_paths .*$(notdir $(EXCEPTION_FAULT))' $(EXCEPTION_FAULT_OUT)/total.txt
	@grep -q '^pass exception_total' $(EXCEPTION_FAULT_OUT)/total.txt \
		|| { echo "the total failed too, so the fault is not shown alone"; exit 1; }
	@if $(EXCEPTIONS) total $(EXCEPTION_OTHER_CONFIG) $(EXCEPTION_FAULT_OUT) --record runs/signoff.csv \
		> $(EXCEPTION_BUILD)/fault_total.txt; then echo "the total passed against $(EXCEPTION_OTHER_CONFIG)"; exit 1; fi
	@grep '^fail exception_total' $(EXCEPTION_BUILD)/fault_total.txt

# table of the constraints reference, from the layouts of releases 1.2 and 1.3 and of the 90 MHz grade,
# which make signoff builds; the figures of releases 1.0 and 1.1 stand in the reference's text
EXCEPTION_TABLE = doc/exception_endpoints.inc
exception-table: flow/exception_endpoints.tcl flow/exception_endpoints.py
	$(MAKE) -s exception-endpoints EXCEPTION_LAYOUT=$(BUILD)/flow/final.def EXCEPTION_CONFIG=signoff/trk_top_1_2.toml \
		EXCEPTION_OUT=$(EXCEPTION_BUILD)/1.2
	$(MAKE) -s exception-endpoints EXCEPTION_LAYOUT=$(METAL_ECO_BUILD)/final.def EXCEPTION_CONFIG=signoff/trk_top_1_3.toml \
		EXCEPTION_OUT=$(EXCEPTION_BUILD)/1.3
	$(MAKE) -s exception-endpoints EXCEPTION_LAYOUT=$(GRADE_BUILD)/final.def EXCEPTION_CONFIG=signoff/trk_top_90mhz.toml \
		EXCEPTION_OUT=$(EXCEPTION_BUILD)/1.4 $(if $(EXCEPTION_TABLE_FIGURE),"EXCEPTION_FIGURE=$(EXCEPTION_TABLE_FIGURE)")
	$(EXCEPTIONS) table $(EXCEPTION_TABLE) 1.2=$(EXCEPTION_BUILD)/1.2 1.3=$(EXCEPTION_BUILD)/1.3 1.4=$(EXCEPTION_BUILD)/1.4

# clock figures of the metal-only ECO against those of its base, whose tree it keeps
CLOCK_BASE_CHECKS ?= $(CHECKS_BUILD)/r1.2
CLOCK_NOISE = 0.002
CLOCK_COMPARE_FAULT = tests/cases/clocks_moved_margin.awk
.PHONY: check-clocks-compare check-clocks-compare-fault

check-clocks-compare: flow/compare_clocks.py
	@python3 flow/compare_clocks.py $(CLOCK_BASE_CHECKS)/clocks $(CHECKS_BUILD)/clocks --tolerance $(CLOCK_NOISE) \
		> $(CHECKS_BUILD)/clocks/compare.log 2>&1; status=$$?; grep -E '^(clock comparison|pass|fail)' $(CHECKS_BUILD)/clocks/compare.log; exit $$status

# the comparison must fail with one read register moved by 10 ps
check-clocks-compare-fault: flow/compare_clocks.py $(CLOCK_COMPARE_FAULT)
	@rm -rf $(CHECKS_BUILD)/clocks/compare_fault && mkdir -p $(CHECKS_BUILD)/clocks/compare_fault
	cp $(CHECKS_BUILD)/clocks/clocks.rpt $(CHECKS_BUILD)/clocks/compare_fault/
	awk -f $(CLOCK_COMPARE_FAULT) $(CHECKS_BUILD)/clocks/clocks_read.rpt > $(CHECKS_BUILD)/clocks/compare_fault/clocks_read.rpt
	@if python3 flow/compare_clocks.py $(CLOCK_BASE_CHECKS)/clocks $(CHECKS_BUILD)/clocks/compare_fault --tolerance $(CLOCK_NOISE) \
		> $(CHECKS_BUILD)/clocks/compare_fault/compare.log 2>&1; then \
		echo "the clock comparison passed a read register moved by 10 ps"; exit 1; fi
	@grep -E '^fail read_register ff_n40C_1v95 aged u_lookup.u_table_low.read_data1\[0\]' $(CHECKS_BUILD)/clocks/compare_fault/compare.log
