# flow settings of the 90 MHz grade that differ from those of release 1.2
# Each is set for the other releases too, because a release's sub-make would otherwise take the
# grade's value from the environment.
ifeq ($(FLOW_RELEASE),1.4)
export SHIFT_SDC_FILE = $(SDC_DIR)/shift.sdc

# clock groups ending more than this before the latest pin get one more cell on the routed wiring
export ECO_SKEW_WINDOW = 0.5

# A balance cell that hangs on a trunk line broke sign-off's via4 antenna ratio there (6.01 against
# 6.00, a clkbuf_4 and later a clkdlybuf4s15_1), so such cells and the SRAM roots' first cells are
# clkbuf_8 or clkbuf_16.
export BALANCE_ROOT_CELLS = sky130_fd_sc_hd__clkbuf_8 0.32 sky130_fd_sc_hd__clkbuf_16 0.28
export BALANCE_TRUNK_CELLS = $(BALANCE_ROOT_CELLS)

# The trunk-alone route after the balance gets one pass past the first, because with none it left
# eight violations on clk_trunk_west_1 and the full route cleared them on met1 to met3.
export TRUNK_ALONE_PASSES = 1
else
export ECO_SKEW_WINDOW =
export BALANCE_TRUNK_CELLS =
endif
