# own checks on the clock tree and the routed trunk
# CLOCK_LAYOUT and TRUNK_LAYOUT name another .odb or .def, such as the final one.
CLOCK_LAYOUT ?= $(FLOW_BUILD)/4_cts.odb
TRUNK_LAYOUT ?= $(FLOW_BUILD)/5_route.odb
TRUNK_DEF = $(basename $(TRUNK_LAYOUT)).def
CHECKS_BUILD = $(BUILD)/checks
CLOCK_FAULT = tests/cases/late_read_register.tcl
TRUNK_FAULT = tests/cases/trunk_narrowed.sed

.PHONY: own-checks check-clocks check-clocks-fault check-trunk check-trunk-fault

own-checks: scan-sim scan-sim-fault check-clocks check-clocks-fault check-trunk check-trunk-fault

# insertion, skew and SRAM read registers at every corner, fresh and aged
check-clocks: $(CLOCK_LAYOUT) flow/check_clocks.tcl
	@mkdir -p $(CHECKS_BUILD)/clocks
	@CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_REPORT=$(CHECKS_BUILD)/clocks/clocks.rpt $(PNR) flow/check_clocks.tcl \
		> $(CHECKS_BUILD)/clocks/check.log 2>&1; status=$$?; \
		grep -E '^(pass|fail|Error)' $(CHECKS_BUILD)/clocks/check.log; exit $$status

# the check must fail with one read register clocked late
check-clocks-fault: $(CLOCK_LAYOUT) flow/check_clocks.tcl $(CLOCK_FAULT)
	@mkdir -p $(CHECKS_BUILD)/clocks/fault
	FAULT_LAYOUT=$(CLOCK_LAYOUT) FAULT_OUT=$(CHECKS_BUILD)/clocks/fault/late_read_register.def $(PNR) $(CLOCK_FAULT) \
		> $(CHECKS_BUILD)/clocks/fault/make.log 2>&1 || { tail -5 $(CHECKS_BUILD)/clocks/fault/make.log; exit 1; }
	@if CHECK_LAYOUT=$(CHECKS_BUILD)/clocks/fault/late_read_register.def CHECK_REPORT=$(CHECKS_BUILD)/clocks/fault/clocks.rpt \
		$(PNR) flow/check_clocks.tcl > $(CHECKS_BUILD)/clocks/fault/check.log 2>&1; then \
		echo "the clock check passed a read register clocked late"; exit 1; fi
	@grep -E '^fail read_register .* u_lookup.u_table_low.read_data1\[0\]' $(CHECKS_BUILD)/clocks/fault/check.log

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

# delays of the routed layout at ss and ff for the SRAM read-register simulation
SDF_LAYOUT ?= $(FLOW_BUILD)/5_route.odb
SDF_BUILD = $(CHECKS_BUILD)/sram_read

$(SDF_BUILD)/trk_top_slow.sdf $(SDF_BUILD)/trk_top_fast.sdf &: $(SDF_LAYOUT) flow/write_sdf.tcl
	@mkdir -p $(SDF_BUILD)
	SDF_LAYOUT=$(SDF_LAYOUT) SDF_OUT=$(SDF_BUILD)/trk_top AGING=aged $(PNR) flow/write_sdf.tcl > $(SDF_BUILD)/sdf.log 2>&1 \
		|| { tail -5 $(SDF_BUILD)/sdf.log; exit 1; }

sdf: $(SDF_BUILD)/trk_top_slow.sdf $(SDF_BUILD)/trk_top_fast.sdf

.PHONY: sdf
