# flow settings of the 90 MHz grade that differ from those of release 1.2
# Each is set for the other releases too, because a release's sub-make would otherwise take the
# grade's value from the environment.
ifeq ($(FLOW_RELEASE),1.4)
export SHIFT_SDC_FILE = $(SDC_DIR)/shift.sdc

# clock groups ending more than this before the latest pin get one more cell on the routed wiring
export ECO_SKEW_WINDOW = 0.5

# The first cell ahead of an SRAM root hangs on a trunk line, and a clkbuf_4 there broke the via4
# antenna ratio (6.01 against 6.00) on the line, so the root cells start at clkbuf_8.
export BALANCE_ROOT_CELLS = sky130_fd_sc_hd__clkbuf_8 0.32 sky130_fd_sc_hd__clkbuf_16 0.28
else
export ECO_SKEW_WINDOW =
endif
