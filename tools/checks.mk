# scan shift simulation through every chain
# SCAN_NETLIST names another netlist, such as build/flow/final.v once it is routed.
SCAN_NETLIST ?= $(FLOW_BUILD)/3_place.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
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
SRAM_READ_TEST = +test=readback +period_ns=$(CORE_PERIOD)
SRAM_READ_FAULT = tests/cases/late_read_register.sdf.sed
SRAM_READ_BENCH ?= model/trk_model_pkg.sv tb/trk_tb.sv

$(SRAM_READ_BUILD)/read_%.sdf: $(SRAM_READ_BUILD)/trk_top_%.sdf
	awk '/\(CELLTYPE/ { sram = /$(SRAM_CELL)/ } !(sram && /IOPATH/)' $< > $@

define sram_read_sim
	$(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --cache $(SRAM_READ_BUILD)/cache --timescale 1ns/1ps \
		--top trk_tb -v tests/sram_read_model.v $(addprefix -v ,$(CELL_MODELS)) $(SRAM_READ_NETLIST) \
		$(SRAM_READ_BENCH) -sdf max:trk_tb.dut=$(1) +neg_tchk -tchk_report $(2).tchk \
		$(or $(3),$(SRAM_READ_TEST)) > $(2).log 2>&1
endef

# A run passes on the bench's core_clk at CORE_PERIOD and BENCH PASS, with every SDF row applied and
# no timing check missed at a read register.
define sram_read_judge
	{ simulated=$$(sed -n 's/^bench [a-z_]*: seed [0-9]*, core \([0-9.]*\) ns,.*/\1/p' $(1).log | head -1); \
		awk -v simulated="$$simulated" -v period=$(CORE_PERIOD) 'BEGIN { exit !(simulated != "" && simulated + 0 == period + 0) }' \
		|| { echo "fail sram_read $(1): the bench clock is not core_clk at $(CORE_PERIOD) ns ($${simulated:-none} ns in the log)"; false; }; } && \
	{ grep -qE '^\[sdf\] .* cells ([0-9]+)/\1 matched .* INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\).* parse errors 0' $(1).log \
		|| { echo "fail sram_read $(1): SDF not fully applied"; false; }; } && \
	{ grep -qx 'BENCH PASS' $(1).log && ! grep -q 'BENCH FAIL' $(1).log \
		|| { echo "fail sram_read $(1): bench failed"; grep -m 5 'BENCH FAIL' $(1).log; false; }; } && \
	{ test -f $(1).tchk || { echo "fail sram_read $(1): no timing check report"; false; }; } && \
	{ ! grep -P '^\d+\t\S*read_data' $(1).tchk || { echo "fail sram_read $(1): timing check missed at a read register"; false; }; } && \
	echo "pass sram_read $(1): bench passed with core_clk at $$simulated ns, $$(($$(wc -l < $(1).tchk) - 1)) timing check rows, none at a read register"
endef

sram-read-sim: $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_BUILD)/read_fast.sdf $(SRAM_READ_NETLIST) tests/sram_read_model.v $(SRAM_READ_BENCH)
	@mkdir -p $(SRAM_READ_BUILD)/ss $(SRAM_READ_BUILD)/ff
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/read_slow.sdf,$(SRAM_READ_BUILD)/ss/sim)
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/read_fast.sdf,$(SRAM_READ_BUILD)/ff/sim)
	@$(call sram_read_judge,$(SRAM_READ_BUILD)/ss/sim)
	@$(call sram_read_judge,$(SRAM_READ_BUILD)/ff/sim)

# the run must fail with one bank read register clocked 1 ns late at ss
sram-read-sim-fault: $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_NETLIST) tests/sram_read_model.v $(SRAM_READ_BENCH) $(SRAM_READ_FAULT)
	@mkdir -p $(SRAM_READ_BUILD)/fault
	sed -f $(SRAM_READ_FAULT) $(SRAM_READ_BUILD)/read_slow.sdf > $(SRAM_READ_BUILD)/fault/late.sdf
	@test $$(diff $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_BUILD)/fault/late.sdf | grep -c '^>') -eq 1 \
		|| { echo "$(SRAM_READ_FAULT) did not change exactly one row"; exit 1; }
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/fault/late.sdf,$(SRAM_READ_BUILD)/fault/sim)
	@if ($(call sram_read_judge,$(SRAM_READ_BUILD)/fault/sim)) > /dev/null 2>&1; then \
		echo "the simulation passed a read register clocked late"; exit 1; fi
	@grep -m 3 'BENCH FAIL' $(SRAM_READ_BUILD)/fault/sim.log

# the run must fail at ss with the bench clocked at another period than CORE_PERIOD
SRAM_READ_FAULT_PERIOD = $(if $(filter 12.5,$(CORE_PERIOD)),11.11,12.5)

sram-read-sim-period-fault: $(SRAM_READ_BUILD)/read_slow.sdf $(SRAM_READ_NETLIST) tests/sram_read_model.v $(SRAM_READ_BENCH)
	@mkdir -p $(SRAM_READ_BUILD)/period
	-$(call sram_read_sim,$(SRAM_READ_BUILD)/read_slow.sdf,$(SRAM_READ_BUILD)/period/sim,+test=readback +period_ns=$(SRAM_READ_FAULT_PERIOD))
	@if ($(call sram_read_judge,$(SRAM_READ_BUILD)/period/sim)) > $(SRAM_READ_BUILD)/period/judge.log 2>&1; then \
		echo "the judge passed a bench clocked at $(SRAM_READ_FAULT_PERIOD) ns for core_clk at $(CORE_PERIOD) ns"; exit 1; fi
	@cat $(SRAM_READ_BUILD)/period/judge.log
	@grep -q '^fail sram_read .*: the bench clock is not core_clk at $(CORE_PERIOD) ns ([0-9.]* ns in the log)$$' \
		$(SRAM_READ_BUILD)/period/judge.log

.PHONY: sram-read-sim sram-read-sim-fault sram-read-sim-period-fault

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

# testbench runs with the invariant checker of the surviving mutants bound into the dut
# INVARIANT_SIM_ARGS passes simulator options.
INVARIANT_BUILD = $(BUILD)/checks/invariants
INVARIANT_LOGS = $(INVARIANT_BUILD)/rtl
INVARIANT_CHECKER = tests/trk_invariants.sv
INVARIANTS = new_row_edge new_row_enable lookup_half_phase scan_half_start row_tag_first_row row_tag_held dropped_reset
BENCH_RUNS = python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")'

# The SRAM model prints every access, which is left out of the log.
define invariant_sim
	$(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(INVARIANT_SIM_ARGS) \
		--top trk_tb -v $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) \
		model/trk_model_pkg.sv tb/trk_tb.sv $(INVARIANT_CHECKER) $(2) +period_ns=$(CORE_PERIOD) 2>&1 \
		| grep -vE '^ +[0-9]+ (Reading|Writing) ' > $(3)
endef

# A run passes on BENCH PASS with no assertion failed and the checker's counts printed.
define invariant_judge
	{ grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
		|| { echo "fail invariants $(1): bench failed"; grep -m 3 'BENCH FAIL' $(1); false; }; } && \
	{ ! grep -q '^ERROR' $(1) || { echo "fail invariants $(1): assertion failed"; grep -m 3 -A1 '^ERROR' $(1); false; }; } && \
	{ test $$(grep -cE '^invariant [a-z_]+: [0-9]+ checks, [0-9]+ changes$$' $(1)) -eq $(words $(INVARIANTS)) \
		|| { echo "fail invariants $(1): counts of the checker missing"; false; }; }
endef

mutant-asserts: $(RTL_FILES) $(INVARIANT_CHECKER) model/trk_model_pkg.sv tb/trk_tb.sv design.json
	@rm -rf $(INVARIANT_LOGS)
	@mkdir -p $(INVARIANT_LOGS)
	@set -o pipefail; run=0; failed=0; \
	while read -r args; do \
		run=$$((run + 1)); log=$(INVARIANT_LOGS)/run_$$run.log; \
		if $(call invariant_sim,rtl,$$args,$$log) && $(call invariant_judge,$$log); then \
			echo "pass invariants run $$run: $$args"; \
		else \
			echo "fail invariants run $$run: $$args"; failed=1; \
		fi; \
	done < <($(BENCH_RUNS)); \
	test $$run -gt 0 || { echo "fail invariants: no bench runs in design.json"; exit 1; }; \
	test $$failed -eq 0
	@cat $(INVARIANT_LOGS)/run_*.log | awk -v names='$(INVARIANTS)' ' \
		/^invariant [a-z_]+: [0-9]+ checks, [0-9]+ changes$$/ { \
			name = substr($$2, 1, length($$2) - 1); checks[name] += $$3; changes[name] += $$5 } \
		END { \
			status = 0; count = split(names, list, " "); \
			for (i = 1; i <= count; i++) { \
				name = list[i]; \
				result = (checks[name] > 0 && changes[name] > 0) ? "pass" : "fail"; \
				if (result == "fail") status = 1; \
				printf "%s invariant %s: %d checks, %d changes\n", result, name, checks[name], changes[name] } \
			exit status }'

# a mutant, or a deliberate fault of tests/faults, must fail its own assertion in one of the runs
INVARIANT_PATCH = $(firstword $(wildcard tests/mutants/$(MUTANT).patch tests/faults/$(MUTANT).patch) tests/mutants/$(MUTANT).patch)
INVARIANT_OF_mutant_1_new_row_falling_edge = new_row_edge
INVARIANT_OF_mutant_6_lookup_half_every_edge = lookup_half_phase
INVARIANT_OF_mutant_105_scan_half_between_scans = scan_half_start
INVARIANT_OF_mutant_109_row_tag_every_row = row_tag_first_row
INVARIANT_OF_release_at_cell_248 = row_tag_held
INVARIANT_OF_mutant_100_dropped_no_reset = dropped_reset

mutant-asserts-fault: $(RTL_FILES) $(INVARIANT_CHECKER) model/trk_model_pkg.sv tb/trk_tb.sv $(INVARIANT_PATCH)
	@test -n "$(INVARIANT_OF_$(MUTANT))" || { echo "fail invariants: no invariant named for $(MUTANT)"; exit 1; }
	@rm -rf $(INVARIANT_BUILD)/$(MUTANT)
	@mkdir -p $(INVARIANT_BUILD)/$(MUTANT)/rtl
	cp $(RTL_FILES) $(INVARIANT_BUILD)/$(MUTANT)/rtl/
	cd $(INVARIANT_BUILD)/$(MUTANT) && patch -s -p1 < $(CURDIR)/$(INVARIANT_PATCH)
	@! diff -rq --exclude='*.orig' rtl $(INVARIANT_BUILD)/$(MUTANT)/rtl > /dev/null \
		|| { echo "fail invariants: $(INVARIANT_PATCH) changed nothing"; exit 1; }
	@set -o pipefail; run=0; \
	while read -r args; do \
		run=$$((run + 1)); log=$(INVARIANT_BUILD)/$(MUTANT)/run_$$run.log; \
		$(call invariant_sim,$(INVARIANT_BUILD)/$(MUTANT)/rtl,$$args,$$log) || true; \
		if grep -m 1 -A1 '^ERROR: .* invariant $(INVARIANT_OF_$(MUTANT)): ' $$log; then \
			echo "pass invariants: $(MUTANT) fails $(INVARIANT_OF_$(MUTANT)) in run $$run: $$args"; exit 0; \
		fi; \
		echo "run $$run: $$args, $(INVARIANT_OF_$(MUTANT)) held"; \
	done < <($(BENCH_RUNS)); \
	echo "fail invariants: $(MUTANT) held $(INVARIANT_OF_$(MUTANT)) in all $$run runs"; exit 1

# with the assertions dropped the counts are 0, which must fail the check
mutant-asserts-unevaluated: $(RTL_FILES) $(INVARIANT_CHECKER) model/trk_model_pkg.sv tb/trk_tb.sv design.json
	@mkdir -p $(INVARIANT_BUILD)/unevaluated
	@if $(MAKE) -s mutant-asserts INVARIANT_SIM_ARGS=--no-assert INVARIANT_LOGS=$(INVARIANT_BUILD)/unevaluated/runs \
		> $(INVARIANT_BUILD)/unevaluated/make.log 2>&1; then \
		echo "fail invariants: the check passed with no assertion evaluated"; exit 1; fi
	@grep -E '^fail invariant [a-z_]+: 0 checks' $(INVARIANT_BUILD)/unevaluated/make.log

.PHONY: mutant-asserts mutant-asserts-fault mutant-asserts-unevaluated

# masked-hit count from presets: tests/trk_count_preset.sv, bound into trk_config for these runs
# alone, turns the clears of bench test mask_count into a preset, and its 8,200 masked hits then
# take the count to its ceiling (fffffff0) or across bit 24 (00fffff0) or bit 16 (0000fff0)
COUNT_CEILING_BUILD = $(BUILD)/checks/count_ceiling
COUNT_CEILING_ARGS = +test=mask_count +ring_phase_ns=27.5 +period_ns=$(CORE_PERIOD)
COUNT_CEILING_FAULT = tests/faults/masked_hits_wraps.patch

define count_ceiling_sim
	$(SIM) sim --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
		--top trk_tb -v $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) \
		model/trk_model_pkg.sv tb/trk_tb.sv tests/trk_count_preset.sv $(COUNT_CEILING_ARGS) +count_preset=$(3) 2>&1 \
		| grep -vE '^ +[0-9]+ (Reading|Writing) ' > $(2)
endef

# A run passes on BENCH PASS with no BENCH FAIL and the count read back at the value given.
define count_ceiling_judge
	{ grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
		|| { echo "fail count_ceiling $(1): bench failed"; grep -m 3 'BENCH FAIL' $(1); false; }; } && \
	{ grep -E '^mask_count: preset $(2), masked_hits $(3) ' $(1) \
		|| { echo "fail count_ceiling $(1): the count from $(2) did not end at $(3)"; false; }; }
endef

count-ceiling: $(RTL_FILES) tests/trk_count_preset.sv model/trk_model_pkg.sv tb/trk_tb.sv
	@mkdir -p $(COUNT_CEILING_BUILD)
	-$(call count_ceiling_sim,rtl,$(COUNT_CEILING_BUILD)/ceiling.log,fffffff0)
	-$(call count_ceiling_sim,rtl,$(COUNT_CEILING_BUILD)/bit_24.log,00fffff0)
	-$(call count_ceiling_sim,rtl,$(COUNT_CEILING_BUILD)/bit_16.log,0000fff0)
	@$(call count_ceiling_judge,$(COUNT_CEILING_BUILD)/ceiling.log,fffffff0,ffffffff)
	@$(call count_ceiling_judge,$(COUNT_CEILING_BUILD)/bit_24.log,00fffff0,01001ff8)
	@$(call count_ceiling_judge,$(COUNT_CEILING_BUILD)/bit_16.log,0000fff0,00011ff8)

# the run must fail on a count that wraps past its ceiling
count-ceiling-fault: $(RTL_FILES) tests/trk_count_preset.sv model/trk_model_pkg.sv tb/trk_tb.sv $(COUNT_CEILING_FAULT)
	@rm -rf $(COUNT_CEILING_BUILD)/fault
	@mkdir -p $(COUNT_CEILING_BUILD)/fault/rtl
	cp $(RTL_FILES) $(COUNT_CEILING_BUILD)/fault/rtl/
	cd $(COUNT_CEILING_BUILD)/fault && patch -s -p1 < $(CURDIR)/$(COUNT_CEILING_FAULT)
	@! diff -rq --exclude='*.orig' rtl $(COUNT_CEILING_BUILD)/fault/rtl > /dev/null \
		|| { echo "$(COUNT_CEILING_FAULT) changed nothing"; exit 1; }
	-$(call count_ceiling_sim,$(COUNT_CEILING_BUILD)/fault/rtl,$(COUNT_CEILING_BUILD)/fault/sim.log,fffffff0)
	@if ($(call count_ceiling_judge,$(COUNT_CEILING_BUILD)/fault/sim.log,fffffff0,ffffffff)) > /dev/null 2>&1; then \
		echo "the simulation passed a count that wraps"; exit 1; fi
	@grep -m 3 'BENCH FAIL' $(COUNT_CEILING_BUILD)/fault/sim.log

.PHONY: count-ceiling count-ceiling-fault
