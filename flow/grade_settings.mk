# flow settings of the 90 MHz grade that differ from those of release 1.2
# Each is set for the other releases too, because a release's sub-make would otherwise take the
# grade's value from the environment.
ifeq ($(FLOW_RELEASE),1.4)
export SHIFT_SDC_FILE = $(SDC_DIR)/shift.sdc

# clock groups ending more than this before the latest pin get one more cell on the routed wiring
export ECO_SKEW_WINDOW = 0.5
else
export ECO_SKEW_WINDOW =
endif
