# clock trunk
export TRUNK_RULES = build/grade/trunk.tcl
export TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export FEED_CELL = sky130_fd_sc_hd__clkinv_16
export FEED_SEGMENT = 540
export FEED_OFFSET = -40
export ARM_LOADS = 8
export ARM_REACH = 600
export ARM_HOP = 850
export ROUTER_HOOKS = tools/router_hooks.tcl

# clock taps and leaves
export TAP_SINKS = 150
export LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_16
export LEAF_SINKS = 16
export LEAF_DELAY = 0.4
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export GATE_LEAVES = 4
export ROOT_LEAVES = 8
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_SLEW = 0.23
export CTS_MAX_SKEW = 0.08

# clock tree of release 1.2: lines of inverters from the hub, branch cells on
# them for leaves, gates and SRAM units, balanced below a ceiling at the clock
# tree stage and on the extracted wiring
export REGION_TREE_CELL = sky130_fd_sc_hd__clkinv_16
export REGION_BRANCH_INVERTER = sky130_fd_sc_hd__clkinv_8
export REGION_FEED_SEGMENT = 900
export REGION_ROOT_CELL = sky130_fd_sc_hd__clkinv_16
export REGION_LINE_SEGMENT = 700
export REGION_LOAD_FANOUT = 10
export REGION_LEAF_SINKS = 16
export REGION_SRAM_LEAF_SINKS = 8
export REGION_SRAM_PIN_STAGE = sky130_fd_sc_hd__clkbuf_2
export REGION_GATE_LEAVES = 12
export REGION_CLONE_SINKS = 40
export REGION_LEAF_SPAN = 250
ifeq ($(FLOW_RELEASE),1.0)
export BALANCE_CEILING =
export ECO_BALANCE_CEILING =
export BALANCE_ROOT_CELLS =
else
export BALANCE_CEILING = 3.1
export ECO_BALANCE_CEILING = 3.35
export BALANCE_ROOT_CELLS = sky130_fd_sc_hd__clkbuf_4 0.41 sky130_fd_sc_hd__clkbuf_8 0.32 sky130_fd_sc_hd__clkbuf_16 0.28
endif

# SRAM leaves
export SRAM_PIN_DELAY = sky130_fd_sc_hd__clkbuf_2
ifeq ($(FLOW_RELEASE),1.0)
export SRAM_PIN_MARGIN_ECO = 0.05
export SRAM_PIN_DELAYS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__dlymetal6s2s_1 \
	sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
else
export SRAM_PIN_MARGIN_ECO = 0.04
export SRAM_PIN_DELAYS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlymetal6s2s_1 \
	sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
endif
export SRAM_PIN_MARGIN = 0.03
export SRAM_PIN_REACH = 800
export SRAM_PIN_LEAD = 0.05
export SRAM_READ_LEAD = 0.12

# clock balance (cell, delay at ss in ns)
export BALANCE_PASSES = 6
export ECO_BALANCE_PASSES = 4
export ECO_BALANCE_WINDOW = 0.3
export BALANCE_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_1 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.6 \
	sky130_fd_sc_hd__clkdlybuf4s15_1 0.45 sky130_fd_sc_hd__clkbuf_2 0.3 sky130_fd_sc_hd__clkbuf_1 0.2

# repair after the tree
export CTS_SETUP_MARGIN = 0.0
export CTS_HOLD_MARGIN = 0.05

# spares, release 1.2
# The full flow takes the clusters and mix of the release-1.1 ECO. The ring
# node's cluster goes under the ring_* pins on the north edge instead of at the
# median of its unit, which lies in the table channel.
export SPARE_CLUSTERS = $(ECO_SPARE_CLUSTERS)
export SPARE_CELLS = $(ECO_SPARE_CELLS)
export SPARE_PIN_CLUSTERS = ring ring_*

# routing
export SIGNAL_LAYERS = met1-met4
ifeq ($(FLOW_RELEASE),1.0)
export TRUNK_ALONE_PASSES =
else
export TRUNK_ALONE_PASSES = 0
endif
export TRUNK_LAYERS = met4-met5
export CLOCK_LAYERS = met1-met5
export LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1
export SHIFT_SDC_FILE = constraints/shift.sdc
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
export ROUTE_SLEW_MARGIN = 10
export ROUTE_SETUP_MARGIN = 0.0
export ROUTE_HOLD_MARGIN = 0.05
export ROUTE_START_WNS = -0.1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# finishing
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sky130hd.lyt
export SC_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_CELL).gds

# ECO on the routed layout
export ECO_LEAF_REACH = 250
export ECO_SLEW_MARGIN = 10

# functional ECO: clock leaves, placement, spares and routing of the new logic
export ECO_CLOCK_REACH = 100
export ECO_PLACE_DENSITY = 0.4
export ECO_SPARE_CLUSTERS = input u_input. lookup u_lookup. bank0 gen_bank[0]. bank12 gen_bank[1].,gen_bank[2]. \
	bank3 gen_bank[3]. bank4 gen_bank[4]. bank56 gen_bank[5].,gen_bank[6]. bank7 gen_bank[7]. \
	peak u_peak. fit u_fit. ring u_ring.
export ECO_SPARE_CELLS = inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 xor2_2 buf_4 buf_4 \
	dfrtp_2 dfrtp_2
export ECO_SPINE_CROSSING_LAYERS = met1-met3
export ECO_CLOCK_SKEW = 0.57
