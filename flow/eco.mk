# functional ECO of the synthesized netlist on the routed base layout
BASE_BUILD ?= $(BUILD)/r1.0
ECO_LOGS = $(ECO_BUILD)/logs
ECO_COMMON = flow/load.tcl flow/stage_common.tcl flow/eco_common.tcl flow/settings.mk flow/backend_settings.mk \
	$(NPC_PADDING) $(ROUTER_HOOKS)
export BASE_BUILD

.PHONY: eco eco-unfill eco-cones eco-scan eco-clock eco-place eco-repair eco-spares eco-route

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	$(RELEASE_80_ENV) FLOW_RELEASE=1.0 FLOW_BUILD=$(ECO_BUILD) $(PNR) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }
	@grep '^figure' $(ECO_LOGS)/$(2).log || true
endef

# base layout without fill
$(ECO_BUILD)/eco_unfill.md5: $(GRADE_FILES) $(NPC_PADDING) FORCE
	$(call checksums,$(BASE_BUILD)/flow/5_route.odb flow/eco_unfill.tcl $(ECO_COMMON))
$(ECO_BUILD)/2_unfill.odb: $(ECO_BUILD)/eco_unfill.md5
	$(call eco_stage,flow/eco_unfill.tcl,2_unfill)
eco-unfill: $(ECO_BUILD)/2_unfill.odb

# cones of the changed registers
ECO_LEFS = $(SC_LEF) $(SRAM_LEF)
export ECO_PATCH = $(ECO_BUILD)/3_cones_patch.tcl
$(ECO_PATCH) $(ECO_BUILD)/added_registers.txt $(ECO_BUILD)/register_clocks.txt &: $(BASE_BUILD)/synth/trk_top.v $(R12_NETLIST) $(ECO_BUILD)/2_unfill.odb flow/eco_patch.py
	python3 flow/eco_patch.py $(BASE_BUILD)/synth/trk_top.v $(R12_NETLIST) $(ECO_BUILD)/2_unfill.v $(ECO_BUILD)/2_unfill.def \
		$(ECO_PATCH).new $(ECO_LEFS) --added $(ECO_BUILD)/added_registers.txt \
		--clocks $(ECO_BUILD)/register_clocks.txt > $(ECO_LOGS)/3_cones_patch.log \
		|| { tail -5 $(ECO_LOGS)/3_cones_patch.log; exit 1; }
	@grep '^eco_patch' $(ECO_LOGS)/3_cones_patch.log
	@mv $(ECO_PATCH).new $(ECO_PATCH)
$(ECO_BUILD)/eco_cones.md5: FORCE
	$(call checksums,flow/eco_cones.tcl $(ECO_COMMON))
$(ECO_BUILD)/3_cones.odb: $(ECO_BUILD)/2_unfill.odb $(ECO_PATCH) $(ECO_BUILD)/eco_cones.md5
	$(call eco_stage,flow/eco_cones.tcl,3_cones)
eco-cones: $(ECO_BUILD)/3_cones.odb

# scan twins and chain links of the new flops
$(ECO_BUILD)/eco_scan.md5: FORCE
	$(call checksums,flow/eco_scan.tcl $(BASE_BUILD)/flow/scan_chains.txt $(ECO_COMMON))
$(ECO_BUILD)/4_scan.odb: $(ECO_BUILD)/3_cones.odb $(ECO_BUILD)/eco_scan.md5
	$(call eco_stage,flow/eco_scan.tcl,4_scan)
eco-scan: $(ECO_BUILD)/4_scan.odb

# legal places for the new cells, with every base cell held
$(ECO_BUILD)/eco_place.md5: FORCE
	$(call checksums,flow/eco_place.tcl $(ECO_COMMON))
$(ECO_BUILD)/5_place.odb: $(ECO_BUILD)/4_scan.odb $(ECO_BUILD)/eco_place.md5
	$(call eco_stage,flow/eco_place.tcl,5_place)
eco-place: $(ECO_BUILD)/5_place.odb

# clock leaves of the new flops where they were placed
$(ECO_BUILD)/eco_clock.md5: FORCE
	$(call checksums,flow/eco_clock.tcl $(ECO_COMMON))
$(ECO_BUILD)/6_clock.odb: $(ECO_BUILD)/5_place.odb $(ECO_BUILD)/eco_clock.md5
	$(call eco_stage,flow/eco_clock.tcl,6_clock)
eco-clock: $(ECO_BUILD)/6_clock.odb

# repair of the new logic at both corners and in both modes
$(ECO_BUILD)/eco_repair.md5: FORCE
	$(call checksums,flow/eco_repair.tcl constraints/func.sdc constraints/shift.sdc $(SDC_INCLUDES) $(ECO_COMMON))
$(ECO_BUILD)/7_repair.odb: $(ECO_BUILD)/6_clock.odb $(ECO_BUILD)/eco_repair.md5
	$(call eco_stage,flow/eco_repair.tcl,7_repair)
eco-repair: $(ECO_BUILD)/7_repair.odb

# spare cells, and the placed ECO layout under the name that the floorplan check reads
$(ECO_BUILD)/eco_spares.md5: FORCE
	$(call checksums,flow/eco_spares.tcl $(ECO_COMMON))
$(ECO_BUILD)/8_spares.odb: $(ECO_BUILD)/7_repair.odb $(ECO_BUILD)/eco_spares.md5
	$(call eco_stage,flow/eco_spares.tcl,8_spares)
eco-spares: $(ECO_BUILD)/8_spares.odb

$(ECO_BUILD)/3_place.odb: $(ECO_BUILD)/8_spares.odb flow/eco_placed.tcl
	$(call eco_stage,flow/eco_placed.tcl,8_placed)
$(ECO_BUILD)/1_floorplan.def: $(BASE_BUILD)/flow/1_floorplan.def
	@mkdir -p $(@D)
	cp $< $@

# incremental global route and detailed route of the touched nets
export ECO_ROUTE_FROM = 8_spares
$(ECO_BUILD)/eco_route.md5: FORCE
	$(call checksums,flow/eco_route.tcl constraints/func.sdc $(SDC_INCLUDES) $(ECO_COMMON))
$(ECO_BUILD)/9_route.odb: $(ECO_BUILD)/$(ECO_ROUTE_FROM).odb $(ECO_BUILD)/eco_route.md5
	$(call eco_stage,flow/eco_route.tcl,9_route)
eco-route: $(ECO_BUILD)/9_route.odb

# fill, final database and parasitics
$(ECO_BUILD)/eco_finish.md5: FORCE
	$(call checksums,flow/eco_finish.tcl constraints/func.sdc $(SDC_INCLUDES) $(ECO_COMMON))
$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/9_route.odb $(ECO_BUILD)/eco_finish.md5
	$(call eco_stage,flow/eco_finish.tcl,10_finish)

$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final.def $(ECO_BUILD)/added_registers.txt flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ADDED=$(ECO_BUILD)/added_registers.txt $(PICTURE) flow/eco_picture.tcl \
		> $(ECO_LOGS)/routed_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/routed_picture.log; exit 1; }
	@test -s $@

# every view of the ECO, under the names of the full flow
eco:
	$(MAKE) FLOW_RELEASE=1.0 FLOW_BUILD=$(ECO_BUILD) $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/routed.png \
		$(ECO_BUILD)/3_place.odb $(ECO_BUILD)/1_floorplan.def

# table of unused spare cells for the integration notes, committed with the notes
SPARE_DEF ?= $(ECO_BUILD)/final.def
SPARE_TABLE = python3 flow/spare_table.py --lef $(SC_LEF)
.PHONY: spare-table spare-table-fault spare-table-used-fault
spare-table: $(SPARE_DEF) flow/spare_table.py
	$(SPARE_TABLE) $(SPARE_DEF) doc/spare_cells.inc

# the generator must refuse a layout without spares, such as the base layout
spare-table-fault: flow/spare_table.py
	@mkdir -p $(ECO_BUILD)/fault
	@if $(SPARE_TABLE) $(BASE_BUILD)/flow/final.def $(ECO_BUILD)/fault/spare_cells.inc \
		> $(ECO_BUILD)/fault/spare_table.log 2>&1; then echo "the spare table passed a layout without spares"; exit 1; fi
	@grep 'holds no spare cell' $(ECO_BUILD)/fault/spare_table.log

# The table of a copy of SPARE_DEF with one spare input moved off its tie net must leave out that spare,
# which the table of SPARE_DEF itself lists.
SPARE_USED_FAULT = tests/cases/spare_input_taken.awk
SPARE_USED_BUILD = $(ECO_BUILD)/fault/spare_used
spare-table-used-fault: flow/spare_table.py $(SPARE_USED_FAULT)
	@mkdir -p $(SPARE_USED_BUILD)
	awk -v spare_file=$(SPARE_USED_BUILD)/spare.txt -f $(SPARE_USED_FAULT) $(SPARE_DEF) $(SPARE_DEF) \
		> $(SPARE_USED_BUILD)/final.def
	$(SPARE_TABLE) $(SPARE_DEF) $(SPARE_USED_BUILD)/unchanged.inc > $(SPARE_USED_BUILD)/unchanged.log
	$(SPARE_TABLE) $(SPARE_USED_BUILD)/final.def $(SPARE_USED_BUILD)/spare_cells.inc > $(SPARE_USED_BUILD)/spare_table.log
	@spare=$$(cat $(SPARE_USED_BUILD)/spare.txt); \
		grep -qF -- "\`\`$$spare\`\`" $(SPARE_USED_BUILD)/unchanged.inc \
			|| { echo "$$spare is not in the table of $(SPARE_DEF) either"; exit 1; }; \
		if grep -F -- "\`\`$$spare\`\`" $(SPARE_USED_BUILD)/spare_cells.inc; then \
			echo "the spare table lists $$spare, which is in use"; exit 1; fi; \
		grep -F -- "$$spare in use" $(SPARE_USED_BUILD)/spare_table.log \
			|| { echo "the spare table did not name $$spare as in use"; exit 1; }; \
		echo "$$spare is in the table of $(SPARE_DEF) and left out of that of the copy"

# release 1.1 rebuilt: the ECO on the rebuilt release 1.0, with its final DEF checked
RELEASE_1_1_SUM = release/1.1/final.def.md5
ECO_FAULT_DEF = $(ECO_BUILD)/fault/swapped_pins/final.def
SWAPPED_PINS = tests/cases/footprint_swapped_pins.sed
.PHONY: base-1.1-check base-1.1-check-fault signoff-1.1

base-1.1-check: base-1.0-check synth-1.2
	$(MAKE) FLOW_RELEASE=1.2 NETLIST=$(R12_NETLIST) eco
	cd $(ECO_BUILD) && md5sum -c $(abspath $(RELEASE_1_1_SUM)) \
		|| { echo "the rebuilt release-1.1 DEF differs from that of release 1.1"; exit 1; }

signoff-1.1: base-1.1-check
	signoff run signoff/trk_top_1_1.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/trk_top_1_1 $(SIGNOFF_ARGS)
	$(MAKE) check-transition TRANSITION_RUN=$(BUILD)/signoff/trk_top_1_1 TRANSITION_OUT=$(TRANSITION_BUILD)/1.1

# the checksum must refuse the ECO's DEF with two pins swapped
base-1.1-check-fault: $(ECO_BUILD)/final.def $(SWAPPED_PINS)
	@mkdir -p $(dir $(ECO_FAULT_DEF))
	sed -f $(SWAPPED_PINS) $< > $(ECO_FAULT_DEF)
	@cmp -s $< $(ECO_FAULT_DEF) && { echo "$(SWAPPED_PINS) changed nothing"; exit 1; } || true
	@cd $(dir $(ECO_FAULT_DEF)) && if md5sum -c $(abspath $(RELEASE_1_1_SUM)) > check.log 2>&1; then \
		echo "the release-1.1 checksum passed a DEF with two pins swapped"; exit 1; fi; \
		grep -x 'final.def: FAILED' check.log
