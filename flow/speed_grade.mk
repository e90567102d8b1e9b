# release and period of the build
# Release 1.4, the 90 MHz grade, is the tree's own build and lays out in a folder of its own,
# because build/flow holds the release-1.2 layout that release 1.3 patches. Releases 1.0 to 1.3
# are built with FLOW_RELEASE set and keep 12.5 ns.
export FLOW_RELEASE ?= 1.4

ifeq ($(FLOW_RELEASE),1.4)
export CORE_PERIOD = 11.11
GRADE_BUILD = $(BUILD)/g90
FLOW_BUILD ?= $(GRADE_BUILD)
SDC_DIR = $(GRADE_BUILD)/constraints
LIMITS_FILE = signoff/trk_top_90mhz.limits.toml
GRADE_SETTINGS = flow/grade_settings.mk
FOOTPRINT_REFERENCE = $(METAL_ECO_BUILD)/final.def
else
export CORE_PERIOD = 12.5
FLOW_BUILD = $(BUILD)/flow
SDC_DIR = constraints
LIMITS_FILE = signoff/trk_top.limits.toml
GRADE_SETTINGS =
endif

# plain assignments, so that a release's sub-make does not take the grade's from the environment
export SDC_FILE = $(SDC_DIR)/func.sdc
SYNTH_SDC = $(SDC_FILE)

# the stages of the release-1.1 and release-1.3 ECOs run at 12.5 ns whatever the build's release
RELEASE_80_ENV = CORE_PERIOD=12.5 SDC_FILE=constraints/func.sdc SHIFT_SDC_FILE=constraints/shift.sdc

# the grade's constraints and design file, with the period resolved
$(GRADE_BUILD)/constraints/%.sdc: constraints/%.sdc flow/resolve_period.py
	@mkdir -p $(@D)
	python3 flow/resolve_period.py $< $(CORE_PERIOD) > $@.new
	@mv $@.new $@

$(GRADE_BUILD)/design.json: design.json flow/base_design.py
	@mkdir -p $(@D)
	python3 flow/base_design.py $< . --period $(CORE_PERIOD) > $@.new
	@mv $@.new $@

# stages that read the shift constraints, and the files that sign-off reads
ifeq ($(FLOW_RELEASE),1.4)
$(FLOW_BUILD)/cts.md5 $(FLOW_BUILD)/spares.md5 $(FLOW_BUILD)/route.md5: $(SDC_DIR)/shift.sdc

.PHONY: grade-files
grade-files: $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc $(GRADE_BUILD)/design.json
endif
