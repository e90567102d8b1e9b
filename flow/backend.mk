include flow/backend_settings.mk

BACKEND_COMMON = flow/load.tcl flow/stage_common.tcl flow/clock_balance.tcl flow/settings.mk flow/backend_settings.mk $(NPC_PADDING) \
	$(ROUTER_HOOKS)
HANDOFF = $(BUILD)/handoff
STREAM = $(or $(PYTHON_EXE),python3) flow/stream.py
HANDOFF_CORNERS = slow fast

.PHONY: cts route finish handoff integration-tables

cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/routed.png
handoff: $(HANDOFF)/trk_top.gds $(HANDOFF)/trk_top.lef $(HANDOFF)/trk_top.v $(HANDOFF)/trk_top.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trk_top_$(corner).lib $(HANDOFF)/trk_top_$(corner).spef)

$(FLOW_BUILD)/cts.md5: FORCE
	$(call checksums,flow/cts.tcl $(TRUNK_RULES) $(BACKEND_COMMON))
$(FLOW_BUILD)/route.md5: FORCE
	$(call checksums,flow/route.tcl flow/balance.tcl flow/eco.tcl $(SHIFT_SDC_FILE) $(BACKEND_COMMON))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/cts.md5
	$(call run_stage,flow/cts.tcl,4_cts)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/route.md5
	$(call run_stage,flow/route.tcl,5_1_route)
	$(call run_stage,flow/balance.tcl,5_2_balance)
	$(call run_stage,flow/eco.tcl,5_3_eco)

# final views
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/5_route.odb flow/finish.tcl
	$(call run_stage,flow/finish.tcl,6_finish)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/stream.py $(GDS_LAYER_MAP) $(SC_GDS) $(SRAM_GDS)
	$(STREAM) $(GDS_LAYER_MAP) $< $@.new --lef $(abspath $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)) --gds $(SC_GDS) $(SRAM_GDS) \
		> $(FLOW_LOGS)/6_stream.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_stream.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/6_stream.log
	@mv $@.new $@

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/routed_picture.tcl > $(FLOW_LOGS)/routed_picture.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/routed_picture.log; exit 1; }
	@test -s $@

# pin and scan chain tables of the integration notes, committed with the notes
INTEGRATION_DEF ?= $(FLOW_BUILD)/final.def
INTEGRATION_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
integration-tables: $(INTEGRATION_DEF) $(INTEGRATION_CHAINS) flow/integration_tables.py
	python3 flow/integration_tables.py $(INTEGRATION_DEF) $(INTEGRATION_CHAINS) doc

# hand-off views
# The timing views are written one corner to a session, from the constraints
# without their set_driving_cell lines, which name the slow library.
$(HANDOFF)/trk_top.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/trk_top.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/trk_top.sdc: $(SDC_FILE) $(SDC_INCLUDES)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' -e 's|^set grade_dir .*|set grade_dir build/grade|' $< > $@
$(HANDOFF)/trk_top_%.spef: $(FLOW_BUILD)/5_route.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/5_route_$*.spef $@
$(HANDOFF)/trk_top_%.lib: $(FLOW_BUILD)/5_route.odb $(HANDOFF)/trk_top.sdc $(HANDOFF)/trk_top_%.spef flow/handoff.tcl
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) $(PNR) flow/handoff.tcl > $(FLOW_LOGS)/handoff_$*.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/handoff_$*.log; exit 1; }
# every corner's session writes the same abstract
$(HANDOFF)/trk_top.lef: $(HANDOFF)/trk_top_slow.lib
	@test -s $@
