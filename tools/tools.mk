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
SYNTH_SDC ?= constraints/func.sdc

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
EQUIV_NETLIST ?= $(BUILD)/flow/3_place.v

$(BUILD)/flow/3_place.v: $(BUILD)/flow/3_place.odb

equivalence: $(EQUIV_NETLIST) $(BUILD)/synth/trk_top.v
	THREADS=$(THREADS) COLUMNS=$(COLUMNS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) \
		tools/eqcheck.sh $(EQUIV_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv $(RTL_FILES)

# The base layout's netlist lacks the sector mask of release 1.1, so the check, in a folder of its own,
# must not prove it equal to the RTL. A difference ends with exit 1, and a search without answer with 2.
equivalence-fault: $(BUILD)/synth/trk_top.v
	@status=0; THREADS=$(THREADS) COLUMNS=$(COLUMNS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) \
		tools/eqcheck.sh $(BASE_BUILD)/flow/final.v $(BUILD)/synth/stages $(BUILD)/equiv_fault $(RTL_FILES) || status=$$?; \
		test $$status -ne 0 || { echo "the equivalence check proved the base netlist equal to the RTL"; exit 1; }; \
		echo "the base netlist is not proved equal (exit $$status)"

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

.PHONY: synth equivalence equivalence-fault sim-x tools-check FORCE
FORCE:
