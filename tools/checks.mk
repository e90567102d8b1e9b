# scan shift simulation through every chain
# SCAN_NETLIST names another netlist, such as build/flow/final.v once it is routed.
SCAN_NETLIST ?= $(BUILD)/flow/3_place.v
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.txt
SCAN_BUILD = $(BUILD)/checks/scan
SCAN_FAULT = tests/cases/scan_cut_link.sed

define scan_sim
	$(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--top scan_shift_tb -v $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) $(1) tests/scan_shift_tb.sv \
		+chains=$(SCAN_CHAINS) > $(2) 2>&1
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_BUILD)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_BUILD)/sim.log) \
		|| { grep -E '^(ERROR|FATAL|Error|scan)' -A1 $(SCAN_BUILD)/sim.log | head -30; exit 1; }
	@grep '^scan:' $(SCAN_BUILD)/sim.log

# the simulation must fail on a netlist with one chain link cut
scan-sim-fault: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.sv $(SCAN_FAULT)
	@mkdir -p $(SCAN_BUILD)/fault
	sed -f $(SCAN_FAULT) $(SCAN_NETLIST) > $(SCAN_BUILD)/fault/cut_link.v
	@cmp -s $(SCAN_NETLIST) $(SCAN_BUILD)/fault/cut_link.v && { echo "$(SCAN_FAULT) changed nothing"; exit 1; } || true
	@if $(call scan_sim,$(SCAN_BUILD)/fault/cut_link.v,$(SCAN_BUILD)/fault/sim.log); then \
		echo "the scan simulation passed a cut chain"; exit 1; fi
	@grep -E 'scan: chain [0-7] .* wrong' $(SCAN_BUILD)/fault/sim.log

.PHONY: scan-sim scan-sim-fault

# reference model self-test against hand-computed candidate words
# MODEL_TEST_FILES names other sources, such as a model with a wrong peak rule, which must make it fail.
MODEL_TEST_FILES ?= model/trk_model_pkg.sv tb/trk_model_test.sv
MODEL_TEST_BUILD = $(BUILD)/checks/model_test

model-test: $(MODEL_TEST_FILES)
	@mkdir -p $(MODEL_TEST_BUILD)
	$(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --top trk_model_test \
		$(MODEL_TEST_FILES) > $(MODEL_TEST_BUILD)/sim.log 2>&1 \
		|| { tail -20 $(MODEL_TEST_BUILD)/sim.log; exit 1; }
	@! grep 'BENCH FAIL' $(MODEL_TEST_BUILD)/sim.log
	@grep -x 'BENCH PASS' $(MODEL_TEST_BUILD)/sim.log

.PHONY: model-test

# the self-test must fail on a model whose peak rule lets ties through on both sides
MODEL_TEST_FAULT = tests/cases/model_loose_ties.sed

model-test-fault: model/trk_model_pkg.sv tb/trk_model_test.sv $(MODEL_TEST_FAULT)
	@mkdir -p $(MODEL_TEST_BUILD)/fault
	sed -f $(MODEL_TEST_FAULT) model/trk_model_pkg.sv > $(MODEL_TEST_BUILD)/fault/trk_model_pkg.sv
	@cmp -s model/trk_model_pkg.sv $(MODEL_TEST_BUILD)/fault/trk_model_pkg.sv && { echo "$(MODEL_TEST_FAULT) changed nothing"; exit 1; } || true
	@if $(MAKE) -s model-test MODEL_TEST_FILES="$(MODEL_TEST_BUILD)/fault/trk_model_pkg.sv tb/trk_model_test.sv" \
		MODEL_TEST_BUILD=$(MODEL_TEST_BUILD)/fault > $(MODEL_TEST_BUILD)/fault/make.log 2>&1; then \
		echo "the model test passed a model with loose ties"; exit 1; fi
	@grep -m 3 'BENCH FAIL' $(MODEL_TEST_BUILD)/fault/sim.log

.PHONY: model-test-fault

# SRAM read registers on the routed netlist, with the delays of the routed layout at ss and ff
# Poppy times a module without a specify block at its pins from the SDF. The SRAM rows lose their
# IOPATH lines so that the bench model's own read timing stands, and keep their wires and checks.
SRAM_READ_NETLIST ?= $(FLOW_BUILD)/final.v
SRAM_READ_BUILD = $(BUILD)/checks/sram_read
SRAM_READ_TEST = +test=readback +period_ns=12.5
SRAM_READ_FAULT = tests/cases/late_read_register.sdf.sed

$(SRAM_READ_BUILD)/read_%.sdf: $(SRAM_READ_BUILD)/trk_top_%.sdf
	awk '/\(CELLTYPE/ { sram = /$(SRAM_CELL)/ } !(sram && /IOPATH/)' $< > $@

define sram_read_sim
	$(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --cache $(SRAM_READ_BUILD)/cache --timescale 1ns/1ps \
		--top trk_tb -v tests/sram_read_model.v $(addprefix -v ,$(CELL_MODELS)) $(SRAM_READ_NETLIST) \
		model/trk_model_pkg.sv tb/trk_tb.sv -sdf max:trk_tb.dut=$(1) +neg_tchk -tchk_report $(2).tchk \
		$(SRAM_READ_TEST) > $(2).log 2>&1
endef

# A run passes on BENCH PASS with every SDF row applied and no timing check missed at a read register.
define sram_read_judge
	{ grep -qE '^\[sdf\] .* cells ([0-9]+)/\1 matched .* INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\).* parse errors 0' $(1).log \
		|| { echo "fail sram_read $(1): SDF not fully applied"; false; }; } && \
	{ grep -qx 'BENCH PASS' $(1).log && ! grep -q 'BENCH FAIL' $(1).log \
		|| { echo "fail sram_read $(1): bench failed"; grep -m 5 'BENCH FAIL' $(1).log; false; }; } && \
	{ test -f $(1).tchk || { echo "fail sram_read $(1): no timing check report"; false; }; } && \
	{ ! grep -P '^\d+\t\S*read_data' $(1).tchk || { echo "fail sram_read $(1): timing check missed at a read register"; false; }; } && \
	echo "pass sram_read $(1): bench passed, $$(($$(wc -l < $(1).tchk) - 1)) timing check rows, none at a read register"
endef

sram-read-sim: $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_BUILD)/read_fast.sdf $(SRAM_READ_NETLIST) tests/sram_read_model.v tb/trk_tb.sv
	@mkdir -p $(SRAM_READ_BUILD)/ss $(SRAM_READ_BUILD)/ff
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/read_slow.sdf,$(SRAM_READ_BUILD)/ss/sim)
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/read_fast.sdf,$(SRAM_READ_BUILD)/ff/sim)
	@$(call sram_read_judge,$(SRAM_READ_BUILD)/ss/sim)
	@$(call sram_read_judge,$(SRAM_READ_BUILD)/ff/sim)

# the run must fail with one bank read register clocked 1 ns late at ss
sram-read-sim-fault: $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_NETLIST) tests/sram_read_model.v tb/trk_tb.sv $(SRAM_READ_FAULT)
	@mkdir -p $(SRAM_READ_BUILD)/fault
	sed -f $(SRAM_READ_FAULT) $(SRAM_READ_BUILD)/read_slow.sdf > $(SRAM_READ_BUILD)/fault/late.sdf
	@test $$(diff $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_BUILD)/fault/late.sdf | grep -c '^>') -eq 1 \
		|| { echo "$(SRAM_READ_FAULT) did not change exactly one row"; exit 1; }
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/fault/late.sdf,$(SRAM_READ_BUILD)/fault/sim)
	@if ($(call sram_read_judge,$(SRAM_READ_BUILD)/fault/sim)) > /dev/null 2>&1; then \
		echo "the simulation passed a read register clocked late"; exit 1; fi
	@grep -m 3 'BENCH FAIL' $(SRAM_READ_BUILD)/fault/sim.log

.PHONY: sram-read-sim sram-read-sim-fault

# sequential equivalence of a mutated RTL with the RTL, for a surviving mutant of sign-off
# MUTANT names its patch in tests/mutants; BUDGET bounds the search in seconds.
MUTANT ?= mutant_109_row_tag_every_row
BUDGET ?= 1800

mutant-proof: $(RTL_FILES) $(GRADE_SRAM_LIB) tests/mutants/$(MUTANT).patch tools/mutant_proof.sh
	THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) BUDGET=$(BUDGET) \
		tools/mutant_proof.sh tests/mutants/$(MUTANT).patch $(BUILD)/proofs/$(MUTANT) $(RTL_FILES)

.PHONY: mutant-proof

# the proof must find the difference that a deliberate fault makes at ring_out
mutant-proof-fault: $(RTL_FILES) $(GRADE_SRAM_LIB) tests/mutants/ring_out_bit_46.patch tools/mutant_proof.sh
	@status=0; THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(GRADE_SRAM_LIB) BUDGET=600 \
		tools/mutant_proof.sh tests/mutants/ring_out_bit_46.patch $(BUILD)/proofs/ring_out_bit_46 $(RTL_FILES) || status=$$?; \
		test $$status -eq 1 || { echo "the proof did not find the fault at ring_out (exit $$status)"; exit 1; }

.PHONY: mutant-proof-fault
