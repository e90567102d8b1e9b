include flow/settings.mk

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_COMMON = flow/load.tcl flow/settings.mk $(NPC_PADDING) $(GRADE_SETTINGS)
FLOOR_INPUTS = $(NETLIST) $(SDC_FILE) $(SDC_INCLUDES) $(SRAM_LEF) $(SRAM_LIB) \
	$(TECH_LEF) $(SC_LEF) flow/floorplan.tcl $(PIN_PLACEMENT) $(FLOW_COMMON)
FAULT_SCRIPT = tests/cases/floorplan_turned_bank.sed

.PHONY: floorplan pdn scan place picture check-floorplan check-floorplan-fault release-1.1-pins check-footprint \
	check-footprint-fault FORCE
FORCE:

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/2_scan.odb
place: $(FLOW_BUILD)/3_place.odb
picture: $(FLOW_BUILD)/placed.png
check-floorplan: $(FLOW_BUILD)/check_floorplan.ok

# A stage's checksums are rewritten only when its files change, so that the
# stage reruns on a change of content and not of file times.
define checksums
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(FLOW_BUILD)/floorplan.md5: $(FLOOR_INPUTS) FORCE
	$(call checksums,$(FLOOR_INPUTS))
$(FLOW_BUILD)/pdn.md5: FORCE
	$(call checksums,flow/pdn.tcl $(FLOW_COMMON))
$(FLOW_BUILD)/scan.md5: FORCE
	$(call checksums,flow/scan_insert.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
$(FLOW_BUILD)/place.md5: FORCE
	$(call checksums,flow/place.tcl $(FLOW_COMMON))

define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	$(PNR) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
	@grep '^figure' $(FLOW_LOGS)/$(2).log || true
endef

# An ECO build holds no stage of the full flow, and its own rules in flow/eco.mk give
# its placed checkpoint.
ifeq ($(filter $(FLOW_BUILD),$(ECO_BUILD) $(METAL_ECO_BUILD)),)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/floorplan.md5
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/pdn.md5
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/scan.md5
	$(call run_stage,flow/scan_insert.tcl,2_scan_insert)
	$(call run_stage,flow/scan_stitch.tcl,2_scan_stitch)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_scan.odb $(FLOW_BUILD)/place.md5
	$(call run_stage,flow/place.tcl,3_place)
endif

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/3_place.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	@test -s $@

$(FLOW_BUILD)/check_floorplan.ok: $(FLOW_BUILD)/3_place.odb flow/check_floorplan.tcl
	@rm -f $@
	CHECK_DEF=$(FLOW_BUILD)/1_floorplan.def CHECK_FLOORPLAN=1 $(PNR) flow/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan.log 2>&1 || { grep -E '^(fail|Error)' $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	CHECK_DEF=$(FLOW_BUILD)/3_place.def $(PNR) flow/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_placed.log 2>&1 || { grep -E '^(fail|Error)' $(FLOW_LOGS)/check_placed.log; exit 1; }
	@cat $(FLOW_LOGS)/check_floorplan.log $(FLOW_LOGS)/check_placed.log | awk '/^pass/ { n++ } END { print n " floorplan checks passed" }'
	@touch $@

# the check must fail on a placed layout with one bank turned
check-floorplan-fault: $(FLOW_BUILD)/3_place.odb flow/check_floorplan.tcl $(FAULT_SCRIPT)
	@mkdir -p $(FLOW_BUILD)/fault
	sed -f $(FAULT_SCRIPT) $(FLOW_BUILD)/3_place.def > $(FLOW_BUILD)/fault/turned_bank.def
	@if CHECK_DEF=$(FLOW_BUILD)/fault/turned_bank.def $(PNR) flow/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_fault.log 2>&1; then echo "the floorplan check passed a turned bank"; exit 1; fi
	@grep -E '^fail orientation' $(FLOW_LOGS)/check_fault.log

# footprint of release 1.1
# The pins of its final DEF are written once to release/1.1/pins.tcl, which the
# floorplan of release 1.2 sources. FOOTPRINT_LAYOUT names another DEF of the
# flow to compare with that DEF, such as the final one. The 90 MHz grade compares
# with the final DEF of release 1.3, which keeps the same pins.
FOOTPRINT_REFERENCE ?= $(ECO_BUILD)/final.def
FOOTPRINT_LAYOUT ?= $(FLOW_BUILD)/1_floorplan.def
FOOTPRINT_FAULT = tests/cases/footprint_swapped_pins.sed
FOOTPRINT = python3 flow/footprint.py

release-1.1-pins: $(FOOTPRINT_REFERENCE) flow/footprint.py
	cd $(dir $<) && md5sum -c --quiet $(abspath release/1.1/final.def.md5) \
		|| { echo "$< is not the final DEF of release 1.1"; exit 1; }
	$(FOOTPRINT) pins $< $(TECH_LEF) release/1.1/pins.tcl

ifeq ($(filter $(FLOW_BUILD),$(ECO_BUILD) $(METAL_ECO_BUILD)),)
$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.odb
endif

check-footprint: $(FOOTPRINT_REFERENCE) $(FOOTPRINT_LAYOUT) flow/footprint.py
	$(FOOTPRINT) check $(FOOTPRINT_REFERENCE) $(FOOTPRINT_LAYOUT)

# the check must fail on the reference with two pins swapped
check-footprint-fault: $(FOOTPRINT_REFERENCE) flow/footprint.py $(FOOTPRINT_FAULT)
	@mkdir -p $(FLOW_BUILD)/fault
	sed -f $(FOOTPRINT_FAULT) $< > $(FLOW_BUILD)/fault/swapped_pins.def
	@if $(FOOTPRINT) check $< $(FLOW_BUILD)/fault/swapped_pins.def > $(FLOW_BUILD)/fault/footprint.log 2>&1; then \
		echo "the footprint check passed two pins swapped"; exit 1; fi
	@grep -E '^fail (pins|pin_order)' $(FLOW_BUILD)/fault/footprint.log
	@test $$(grep -cE '^fail (pins|pin_order)' $(FLOW_BUILD)/fault/footprint.log) -eq 2
