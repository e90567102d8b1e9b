# settings of the 90 MHz grade that differ from those of release 1.2
ifeq ($(FLOW_RELEASE),1.4)
export SHIFT_SDC_FILE = $(SDC_DIR)/shift.sdc
$(FLOW_BUILD)/cts.md5 $(FLOW_BUILD)/spares.md5 $(FLOW_BUILD)/route.md5: $(SHIFT_SDC_FILE)

# the grade's generated constraints and design file
.PHONY: grade-files
grade-files: $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc $(GRADE_BUILD)/design.json
endif
