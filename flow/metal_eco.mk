# release 1.3: metal-only ECO of the release-1.2 routed layout in its own build folder
METAL_ECO_LOGS = $(METAL_ECO_BUILD)/logs
R13_NETLIST = $(R13_BUILD)/synth/trk_top.v
RELEASE_1_2_SUM = release/1.2/final.def.md5
export METAL_ECO_BUILD
export METAL_ECO_BASE = $(BUILD)/flow/final.def
export METAL_ECO_PATCH = $(METAL_ECO_BUILD)/patch.tcl
export METAL_ECO_TOUCHED = $(METAL_ECO_BUILD)/touched_nets.txt
export METAL_ECO_LAYERS = met1-met3
METAL_ECO_COMMON = flow/load.tcl flow/settings.mk flow/backend_settings.mk $(ROUTER_HOOKS)

.PHONY: base-1.2-check base-1.3-check signoff-1.2 signoff-1.3 metal-eco metal-eco-views

# release 1.2 rebuilt, with its final DEF checked
base-1.2-check: synth-1.2
	$(MAKE) FLOW_RELEASE=1.2 NETLIST=$(R12_NETLIST) finish
	cd $(BUILD)/flow && md5sum -c $(abspath $(RELEASE_1_2_SUM)) \
		|| { echo "the rebuilt release-1.2 DEF differs from that of release 1.2"; exit 1; }

# the frozen start of release 1.2 is the rebuilt release-1.1 DEF
signoff-1.2: base-1.2-check base-1.1-check
	signoff run signoff/trk_top_1_2.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/trk_top_1_2 $(SIGNOFF_ARGS)
	$(MAKE) check-transition TRANSITION_RUN=$(BUILD)/signoff/trk_top_1_2 TRANSITION_OUT=$(TRANSITION_BUILD)/1.2

define metal_eco_stage
	@mkdir -p $(METAL_ECO_LOGS) $(METAL_ECO_BUILD)/reports
	$(RELEASE_80_ENV) $(PNR) $(1) > $(METAL_ECO_LOGS)/$(2).log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/$(2).log; exit 1; }
	@grep '^figure' $(METAL_ECO_LOGS)/$(2).log || true
endef

# patch from the changed registers' cones of the new netlist
$(METAL_ECO_BUILD)/patch.md5: FORCE
	$(call checksums,$(R12_NETLIST) $(R13_NETLIST) $(METAL_ECO_BASE) flow/metal_eco_patch.py)
$(METAL_ECO_PATCH) $(METAL_ECO_TOUCHED) &: $(METAL_ECO_BUILD)/patch.md5
	@mkdir -p $(METAL_ECO_LOGS)
	python3 flow/metal_eco_patch.py $(R12_NETLIST) $(R13_NETLIST) $(METAL_ECO_BASE) $(METAL_ECO_PATCH).new \
		--liberty $(LIB_SLOW) --liberty $(SRAM_LIB) --report $(METAL_ECO_BUILD)/patch.rpt \
		--touched $(METAL_ECO_TOUCHED).new > $(METAL_ECO_LOGS)/0_patch.log 2>&1 \
		|| { tail -5 $(METAL_ECO_LOGS)/0_patch.log; exit 1; }
	@grep -E 'mapping|touched' $(METAL_ECO_LOGS)/0_patch.log
	@mv $(METAL_ECO_TOUCHED).new $(METAL_ECO_TOUCHED)
	@mv $(METAL_ECO_PATCH).new $(METAL_ECO_PATCH)

# patched connections, with the touched nets unrouted
$(METAL_ECO_BUILD)/patched.md5: $(METAL_ECO_PATCH) FORCE
	$(call checksums,$(METAL_ECO_PATCH) flow/metal_eco.tcl $(METAL_ECO_COMMON))
$(METAL_ECO_BUILD)/1_patched.def: $(METAL_ECO_BUILD)/patched.md5
	$(call metal_eco_stage,flow/metal_eco.tcl,1_patched)

# touched nets routed on the lower layers in a scratch session, every other net held
$(METAL_ECO_BUILD)/scratch.md5: $(METAL_ECO_BUILD)/1_patched.def FORCE
	$(call checksums,$(METAL_ECO_BUILD)/1_patched.def flow/metal_eco_route.tcl $(METAL_ECO_COMMON))
$(METAL_ECO_BUILD)/2_scratch.def: $(METAL_ECO_BUILD)/scratch.md5
	$(call metal_eco_stage,flow/metal_eco_route.tcl,2_scratch)

# their wiring spliced into the patched layout
$(METAL_ECO_BUILD)/final.def: $(METAL_ECO_BUILD)/1_patched.def $(METAL_ECO_BUILD)/2_scratch.def flow/metal_eco_splice.py
	python3 flow/metal_eco_splice.py $(METAL_ECO_BUILD)/1_patched.def $(METAL_ECO_BUILD)/2_scratch.def \
		$(METAL_ECO_TOUCHED) $@.new > $(METAL_ECO_LOGS)/3_splice.log 2>&1 \
		|| { tail -5 $(METAL_ECO_LOGS)/3_splice.log; exit 1; }
	@tail -1 $(METAL_ECO_LOGS)/3_splice.log
	@mv $@.new $@

# database, netlist, parasitics and timing of the final layout
$(METAL_ECO_BUILD)/5_route.odb $(METAL_ECO_BUILD)/final.v &: $(METAL_ECO_BUILD)/final.def flow/metal_eco_finish.tcl \
		flow/stage_common.tcl constraints/func.sdc $(SDC_INCLUDES)
	$(call metal_eco_stage,flow/metal_eco_finish.tcl,4_finish)

$(METAL_ECO_BUILD)/scan_chains.txt: $(BUILD)/flow/scan_chains.txt
	cp $< $@

# the routed DEF under the full flow's name, which the trunk check's bad input copies
$(METAL_ECO_BUILD)/5_route.def: $(METAL_ECO_BUILD)/final.def
	cp $< $@

metal-eco-views: $(METAL_ECO_BUILD)/final.def $(METAL_ECO_BUILD)/5_route.odb $(METAL_ECO_BUILD)/final.v \
	$(METAL_ECO_BUILD)/scan_chains.txt $(METAL_ECO_BUILD)/5_route.def
	$(MAKE) FLOW_BUILD=$(METAL_ECO_BUILD) $(METAL_ECO_BUILD)/final.gds $(METAL_ECO_BUILD)/routed.png $(METAL_ECO_BUILD)/patched_nets.png

# the ECO on the rebuilt release 1.2 and the fresh synthesis of release 1.3
metal-eco: base-1.2-check synth-1.3
	$(MAKE) FLOW_RELEASE=1.2 NETLIST=$(R12_NETLIST) metal-eco-views

# release 1.3 rebuilt, with its final DEF checked
RELEASE_1_3_SUM = release/1.3/final.def.md5

base-1.3-check: metal-eco
	cd $(METAL_ECO_BUILD) && md5sum -c $(abspath $(RELEASE_1_3_SUM)) \
		|| { echo "the rebuilt release-1.3 DEF differs from that of release 1.3"; exit 1; }

signoff-1.3: base-1.3-check
	$(MAKE) check-wiring check-wiring-fault
	signoff run signoff/trk_top_1_3.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/trk_top_1_3 $(SIGNOFF_ARGS)
	$(MAKE) check-transition TRANSITION_RUN=$(BUILD)/signoff/trk_top_1_3 TRANSITION_OUT=$(TRANSITION_BUILD)/1.3

# routed picture, and a close-up of the patched nets
$(METAL_ECO_BUILD)/routed.png: $(METAL_ECO_BUILD)/final.def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/routed_picture.tcl > $(METAL_ECO_LOGS)/routed_picture.log 2>&1 \
		|| { tail -20 $(METAL_ECO_LOGS)/routed_picture.log; exit 1; }
	@test -s $@

$(METAL_ECO_BUILD)/patched_nets.png: $(METAL_ECO_BUILD)/final.def $(METAL_ECO_TOUCHED) flow/metal_eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=$(METAL_ECO_TOUCHED) $(PICTURE) flow/metal_eco_picture.tcl \
		> $(METAL_ECO_LOGS)/patched_picture.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/patched_picture.log; exit 1; }
	@test -s $@

# register inputs that the patch connects to new nets
$(METAL_ECO_BUILD)/patched_pins.txt: $(METAL_ECO_PATCH)
	awk '$$1 == "{eco_connect}" && $$2 !~ /^{spare_/ && $$4 ~ /^{eco13_/ { gsub(/[{}]/, ""); print $$2 "/" $$3 }' $< > $@
	@test -s $@ || { echo "the patch connects no register input"; exit 1; }

# worst setup and hold path into each patched input in every session of a sign-off run
PATCHED_RUN ?= $(BUILD)/signoff/trk_top_1_3
PATCHED_OUT = $(CHECKS_BUILD)/patched
.PHONY: report-patched-paths
report-patched-paths: $(METAL_ECO_BUILD)/patched_pins.txt flow/patched_paths.tcl flow/signoff_session.tcl
	@rm -rf $(PATCHED_OUT) && mkdir -p $(PATCHED_OUT)
	@for mode in $(TRANSITION_MODES); do for corner in $(TRANSITION_CORNERS); do echo $$mode $$corner; done; done \
		| xargs -P 2 -L 1 sh -c 'PATCHED_SCRIPT=$(PATCHED_RUN)/timing/$$0/$$1/sta.tcl PATCHED_PINS=$(METAL_ECO_BUILD)/patched_pins.txt \
			PATCHED_OUT=$(PATCHED_OUT)/$$0_$$1.tsv $(TIMER) flow/patched_paths.tcl > $(PATCHED_OUT)/$$0_$$1.log 2>&1 \
			|| echo "session $$0 $$1 stopped: $$(grep -m1 -E "^(Error|\[ERROR)" $(PATCHED_OUT)/$$0_$$1.log)"'
	@sessions=$$(ls $(PATCHED_OUT)/*.tsv 2>/dev/null | wc -l); \
		test $$sessions -eq $$(( $(words $(TRANSITION_MODES)) * $(words $(TRANSITION_CORNERS)) )) \
		|| { echo "paths of $$sessions sessions, not of every mode and corner"; exit 1; }
	@cat $(PATCHED_OUT)/*.tsv | sort -k4,4 -k5,5g > $(PATCHED_OUT)/patched_paths.tsv
	@! grep -P '\tuntimed\t' $(PATCHED_OUT)/patched_paths.tsv || { echo "untimed patched inputs"; exit 1; }
	@awk -F '\t' '{ n[$$4]++; if (!($$4 in worst) || $$5 < worst[$$4]) { worst[$$4] = $$5; at[$$4] = $$1 " " $$2 " " $$3 } } \
		END { for (kind in worst) printf "patched inputs: worst %s slack %+.3f ns of %d paths (%s)\n", kind, worst[kind], n[kind], at[kind] }' \
		$(PATCHED_OUT)/patched_paths.tsv

# the checksum must refuse the ECO's DEF with a pin moved
R13_FAULT_DEF = $(METAL_ECO_BUILD)/fault/pin_moved/final.def
PIN_MOVED = tests/cases/def_pin_moved.sed
.PHONY: base-1.3-check-fault
base-1.3-check-fault: $(METAL_ECO_BUILD)/final.def $(PIN_MOVED)
	@mkdir -p $(dir $(R13_FAULT_DEF))
	sed -f $(PIN_MOVED) $< > $(R13_FAULT_DEF)
	@cmp -s $< $(R13_FAULT_DEF) && { echo "$(PIN_MOVED) changed nothing"; exit 1; } || true
	@cd $(dir $(R13_FAULT_DEF)) && if md5sum -c $(abspath $(RELEASE_1_3_SUM)) > check.log 2>&1; then \
		echo "the release-1.3 checksum passed a DEF with a pin moved"; exit 1; fi; \
		grep -x 'final.def: FAILED' check.log
