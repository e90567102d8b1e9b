# flow settings of the 90 MHz grade that differ from those of release 1.2
ifeq ($(FLOW_RELEASE),1.4)
export SHIFT_SDC_FILE = $(SDC_DIR)/shift.sdc
endif
