# tool commands for the build; the rest of the project names no tool

PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
SYNTH = gatesyn
SIM = poppy
EQUIV = eqcheck

KIT = $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

# The constraints and the SRAM view come from the grade step, which writes build/grade whatever BUILD is.
GRADE_SRAM_LIB = build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
GRADE_SDC = build/grade/derate_aged.sdc build/grade/derate_fresh.sdc build/grade/limits.sdc
SYNTH_SDC ?= $(SDC_FILE)

# synthesis
# settings.txt changes only with the settings, so that a new COLUMNS rebuilds the netlist
SYNTH_SETTINGS = COLUMNS=$(COLUMNS) SRAM_LIB=$(GRADE_SRAM_LIB) SDC=$(SYNTH_SDC)

$(BUILD)/synth/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(BUILD)/synth/trk_top.v: $(RTL_FILES) design.json $(SYNTH_SDC) $(GRADE_SDC) $(GRADE_SRAM_LIB) tools/synth.tcl $(BUILD)/synth/settings.txt
	OUT=$(@D) THREADS=$(THREADS) $(SYNTH_SETTINGS) \
		$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl $(RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(@D)/synth.log | tail -20; exit 1; }
	@grep -E '^Note: \[FLOW-04[0-6]\]' $(@D)/synth.log
	@cat $(@D)/synth_units.txt

synth: $(BUILD)/synth/trk_top.v

# equivalence
# The default netlist is the last one of the flow that CI runs. EQUIV_NETLIST names another.
EQUIV_NETLIST ?= $(FLOW_BUILD)/3_place.v

$(FLOW_BUILD)/3_place.v: $(FLOW_BUILD)/3_place.odb

equivalence: $(EQUIV_NETLIST) $(BUILD)/synth/trk_top.v
	THREADS=$(THREADS) COLUMNS=$(COLUMNS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) \
		tools/eqcheck.sh $(EQUIV_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv $(RTL_FILES)

# equivalence must find a planted difference
# EQUIV_FAULT changes a copy of a netlist, and the check passes only on exit 1 with eqcheck's own
# difference at EQUIV_FAULT_POINT. Exit 0 is a proof of equality, 2 a search without answer, and
# anything else a crash or the time-out, which all fail. The release 1.0 netlist against the 1.1 RTL
# was no such input, because eqcheck ended it with exit 1 in one run and exit 2 in another.
# equivalence-fault runs the paired job of make equivalence on the final netlist, and fails today:
# eqcheck 0.14.0 ends every difference there with exit 2 (unmatched-registers), because the stages
# pair the registers only for a proof, and without them neither the reference's numbered registers
# nor the cloned clock gates find a partner. equivalence-fault-free searches with free registers,
# which find the difference in the placed and in the final netlist but cannot prove the final one.
EQUIV_FAULT_NETLIST ?= $(FLOW_BUILD)/final.v
EQUIV_FAULT_FREE_NETLIST ?= $(FLOW_BUILD)/3_place.v
EQUIV_FAULT ?= tests/cases/equivalence_inverted_register.sed
EQUIV_FAULT_POINT ?= hit_ready
EQUIV_FAULT_BUDGET ?= 600
EQUIV_FAULT_TIMEOUT ?= 900

# planted difference, given netlist, folder and register pairing
define equivalence_fault
	@mkdir -p $(2)/netlist
	sed -f $(EQUIV_FAULT) $(1) > $(2)/netlist/final.v
	@cmp -s $(1) $(2)/netlist/final.v && { echo "$(EQUIV_FAULT) changed nothing"; exit 1; } || true
	@status=0; THREADS=$(THREADS) COLUMNS=$(COLUMNS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) BUDGET=$(EQUIV_FAULT_BUDGET) \
		REGISTERS=$(3) timeout --kill-after=30 $(EQUIV_FAULT_TIMEOUT) \
		tools/eqcheck.sh $(2)/netlist/final.v $(BUILD)/synth/stages $(2) $(RTL_FILES) || status=$$?; \
	case $$status in \
		0) echo "fail $@: eqcheck proved the faulty netlist equal to the RTL"; exit 1;; \
		1) ;; \
		2) echo "fail $@: eqcheck ended without an answer (exit 2), which shows no difference"; exit 1;; \
		124|137) echo "fail $@: stopped after $(EQUIV_FAULT_TIMEOUT) s"; exit 1;; \
		*) echo "fail $@: eqcheck or its set-up failed (exit $$status)"; exit 1;; \
	esac; \
	grep -qF 'Verdict: NOT-EQUIVALENT (exit 1)' $(2)/run.log \
		|| { echo "fail $@: exit 1 without eqcheck's verdict in $(2)/run.log"; exit 1; }; \
	grep -qE 'Found difference for PO: $(EQUIV_FAULT_POINT) \(' $(2)/run.log \
		|| { echo "fail $@: no difference reported at $(EQUIV_FAULT_POINT)"; exit 1; }; \
	echo "pass $@: eqcheck found the difference at $(EQUIV_FAULT_POINT) (exit 1, registers $(3))"
endef

equivalence-fault: $(EQUIV_FAULT_NETLIST) $(EQUIV_FAULT) $(BUILD)/synth/trk_top.v tools/eqcheck.sh
	$(call equivalence_fault,$(EQUIV_FAULT_NETLIST),$(BUILD)/equiv_fault,paired)

equivalence-fault-free: $(EQUIV_FAULT_FREE_NETLIST) $(EQUIV_FAULT) $(BUILD)/synth/trk_top.v tools/eqcheck.sh
	$(call equivalence_fault,$(EQUIV_FAULT_FREE_NETLIST),$(BUILD)/equiv_fault_free,free)

# equivalence of the tree's RTL with the release-1.3 RTL
# The release-1.3 RTL in $(R13_BUILD)/src stands as its synthesized netlist with the stages, which
# pair its registers with those of the tree's RTL, so the job of make equivalence compares the two
# register by register. Only exit 0 passes.
RTL13_EQUIV_BUILD = $(BUILD)/equiv_rtl_1_3

equivalence-rtl-1.3: synth-1.3 $(RTL_FILES) tools/eqcheck.sh
	THREADS=$(THREADS) COLUMNS=$(COLUMNS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) \
		tools/eqcheck.sh $(R13_BUILD)/synth/trk_top.v $(R13_BUILD)/synth/stages $(RTL13_EQUIV_BUILD) $(RTL_FILES)
	@grep -qF 'Verdict: EQUIVALENT (exit 0)' $(RTL13_EQUIV_BUILD)/run.log \
		|| { echo "fail $@: exit 0 without eqcheck's verdict in $(RTL13_EQUIV_BUILD)/run.log"; exit 1; }
	@echo "pass $@: eqcheck proved the RTL equal to the release-1.3 RTL, register by register (exit 0)"

# the same against a copy of the tree's RTL with one planted difference
# The paired job must not prove the copy, and ends such a difference with exit 2 (unmatched-registers),
# so the target passes only when the search with free registers then finds it at a port with exit 1.
RTL13_EQUIV_FAULT ?= tests/cases/equivalence_rtl_room_inverted.sed
RTL13_EQUIV_FAULT_BUDGET ?= 1200
RTL13_EQUIV_FAULT_TIMEOUT ?= 1500
RTL13_FAULT_BUILD = $(BUILD)/equiv_rtl_1_3_fault
RTL13_FAULT_FILES = $(patsubst rtl/%,$(RTL13_FAULT_BUILD)/rtl/%,$(RTL_FILES))
RTL13_EQUIV_ENV = THREADS=$(THREADS) COLUMNS=$(COLUMNS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB)

equivalence-rtl-1.3-fault: synth-1.3 $(RTL_FILES) $(RTL13_EQUIV_FAULT) tools/eqcheck.sh
	@rm -rf $(RTL13_FAULT_BUILD)
	@mkdir -p $(RTL13_FAULT_BUILD)/rtl
	for file in $(RTL_FILES); do sed -f $(RTL13_EQUIV_FAULT) $$file > $(RTL13_FAULT_BUILD)/$$file; done
	@changed=0; for file in $(RTL_FILES); do cmp -s $$file $(RTL13_FAULT_BUILD)/$$file || changed=$$((changed + 1)); done; \
		test $$changed -eq 1 || { echo "fail $@: $(RTL13_EQUIV_FAULT) changed $$changed files, not one"; exit 1; }
	@status=0; $(RTL13_EQUIV_ENV) tools/eqcheck.sh $(R13_BUILD)/synth/trk_top.v $(R13_BUILD)/synth/stages \
		$(RTL13_FAULT_BUILD)/paired $(RTL13_FAULT_FILES) || status=$$?; \
	case $$status in \
		0) echo "fail $@: the paired job proved the faulty RTL equal to the release-1.3 RTL"; exit 1;; \
		1|2) echo "the paired job did not prove the faulty RTL (exit $$status)";; \
		*) echo "fail $@: eqcheck or its set-up failed in the paired job (exit $$status)"; exit 1;; \
	esac
	@status=0; $(RTL13_EQUIV_ENV) REGISTERS=free BUDGET=$(RTL13_EQUIV_FAULT_BUDGET) \
		timeout --kill-after=30 $(RTL13_EQUIV_FAULT_TIMEOUT) tools/eqcheck.sh $(R13_BUILD)/synth/trk_top.v \
		$(R13_BUILD)/synth/stages $(RTL13_FAULT_BUILD)/free $(RTL13_FAULT_FILES) || status=$$?; \
	case $$status in \
		0) echo "fail $@: eqcheck proved the faulty RTL equal to the release-1.3 RTL"; exit 1;; \
		1) ;; \
		2) echo "fail $@: eqcheck ended without an answer (exit 2), which shows no difference"; exit 1;; \
		124|137) echo "fail $@: stopped after $(RTL13_EQUIV_FAULT_TIMEOUT) s"; exit 1;; \
		*) echo "fail $@: eqcheck or its set-up failed (exit $$status)"; exit 1;; \
	esac; \
	grep -qF 'Verdict: NOT-EQUIVALENT (exit 1)' $(RTL13_FAULT_BUILD)/free/run.log \
		|| { echo "fail $@: exit 1 without eqcheck's verdict in $(RTL13_FAULT_BUILD)/free/run.log"; exit 1; }; \
	point=$$(grep -m 1 -oE 'Found difference for PO: [^ ]+' $(RTL13_FAULT_BUILD)/free/run.log) \
		|| { echo "fail $@: no difference at a port in $(RTL13_FAULT_BUILD)/free/run.log"; exit 1; }; \
	echo "pass $@: eqcheck found the planted difference (exit 1, $${point#Found difference for PO: })"

# four-state check of the control outputs after reset
# XCHECK_ARGS passes plusargs, such as +skip_ring_reset, which must make the check fail.
SRAM_MODEL = $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

sim-x: $(RTL_FILES) tests/xcheck_tb.sv
	@mkdir -p $(BUILD)/equiv/xcheck
	$(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		-G COLUMNS=$(COLUMNS) --top xcheck_tb -v $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) \
		$(RTL_FILES) tests/xcheck_tb.sv $(XCHECK_ARGS) > $(BUILD)/equiv/xcheck/sim.log 2>&1 \
		|| { grep -E '^(ERROR|FATAL|xcheck)' -A1 $(BUILD)/equiv/xcheck/sim.log | head -20; exit 1; }
	@grep '^xcheck:' $(BUILD)/equiv/xcheck/sim.log

# installed tools against the versions in the README
TOOLS_README ?= tools/README.rst

tools-check:
	@for pair in gatesyn:gatesyn laypnr:laypnr poppy:Poppy eqcheck:eqcheck; do \
		tool=$${pair%%:*}; name=$${pair#*:}; \
		command -v $$tool > /dev/null || { echo "$$tool: not installed"; exit 1; }; \
		version=$$($$tool --version 2>&1 | head -1 | awk '{print $$2}'); \
		grep -qE "^$$name +.* $$version " $(TOOLS_README) || { echo "$$tool $$version: not the version in $(TOOLS_README)"; exit 1; }; \
		echo "$$tool $$version"; \
	done

.PHONY: synth equivalence equivalence-fault equivalence-fault-free equivalence-rtl-1.3 equivalence-rtl-1.3-fault \
	sim-x tools-check FORCE
FORCE:
