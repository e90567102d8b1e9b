# release 1.3, the new candidate quality on a copy of the release-1.2 sources
# The copy is this tree's sources with eco/sources.patch applied, checked against eco/sources.md5.
R13_BUILD ?= $(BUILD)/r1.3
R13_SOURCES = $(R13_BUILD)/src
R13_SCOPE = design.json rtl tb model
R13_PATCH = eco/sources.patch
R13_SUMS = eco/sources.md5

.PHONY: sources-1.3 sources-1.3-fault synth-1.3 model-test-1.3 model-test-1.3-fault equivalence-1.3 \
	equivalence-1.3-fault-free equivalence-1.3-fault

sources-1.3: $(R13_SOURCES)/design.json

$(R13_SOURCES)/design.json: $(R13_PATCH) $(R13_SUMS) $(shell find $(R13_SCOPE) -type f)
	rm -rf $(R13_SOURCES).new && mkdir -p $(R13_SOURCES).new
	cp -r $(R13_SCOPE) $(R13_SOURCES).new/
	patch -s -p1 --no-backup-if-mismatch -d $(R13_SOURCES).new < $(R13_PATCH)
	cd $(R13_SOURCES).new && grep -v '^#' $(abspath $(R13_SUMS)) | md5sum -c --quiet - \
		|| { echo "the patched sources are not those of release 1.3"; exit 1; }
	cd $(R13_SOURCES).new && test "$$(find $(R13_SCOPE) -type f | sort)" = "$$(grep -v '^#' $(abspath $(R13_SUMS)) | cut -c35- | sort)" \
		|| { echo "the patched sources hold files that release 1.3 has not"; exit 1; }
	python3 flow/base_design.py $(R13_SOURCES).new/design.json $(R13_SOURCES) > $(R13_SOURCES).new/design.json.new
	mv $(R13_SOURCES).new/design.json.new $(R13_SOURCES).new/design.json
	rm -rf $(R13_SOURCES) && mv $(R13_SOURCES).new $(R13_SOURCES)

# synthesis of the copy in its own build folder
R13_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(R13_SOURCES)/design.json"))["files"])')

synth-1.3: sources-1.3
	$(MAKE) BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL_FILES)" synth

# R13_EQUIV_NETLIST names another netlist, such as the final one of the metal-only ECO
R13_EQUIV_NETLIST ?= $(R13_BUILD)/synth/trk_top.v
R13_EQUIV = $(MAKE) BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL_FILES)"

equivalence-1.3: synth-1.3
	$(R13_EQUIV) EQUIV_NETLIST=$(R13_EQUIV_NETLIST) equivalence

# the planted difference in the given netlist, searched with free registers and by the paired job
equivalence-1.3-fault-free: synth-1.3
	$(R13_EQUIV) EQUIV_FAULT_FREE_NETLIST=$(R13_EQUIV_NETLIST) equivalence-fault-free

equivalence-1.3-fault: synth-1.3
	$(R13_EQUIV) EQUIV_FAULT_NETLIST=$(R13_EQUIV_NETLIST) equivalence-fault

# model self-test of the copy, and its bad input: the model with loose ties must fail it
R13_MODEL_TEST_FILES = $(R13_SOURCES)/model/trk_model_pkg.sv $(R13_SOURCES)/tb/trk_model_test.sv
R13_MODEL_TEST_BUILD = $(R13_BUILD)/checks/model_test
R13_MODEL_TEST_FAULT = tests/cases/model_loose_ties.sed

model-test-1.3: sources-1.3
	$(MAKE) model-test MODEL_TEST_FILES="$(R13_MODEL_TEST_FILES)" MODEL_TEST_BUILD=$(R13_MODEL_TEST_BUILD)

model-test-1.3-fault: sources-1.3 $(R13_MODEL_TEST_FAULT)
	@mkdir -p $(R13_MODEL_TEST_BUILD)/fault
	sed -f $(R13_MODEL_TEST_FAULT) $(R13_SOURCES)/model/trk_model_pkg.sv > $(R13_MODEL_TEST_BUILD)/fault/trk_model_pkg.sv
	@cmp -s $(R13_SOURCES)/model/trk_model_pkg.sv $(R13_MODEL_TEST_BUILD)/fault/trk_model_pkg.sv \
		&& { echo "$(R13_MODEL_TEST_FAULT) changed nothing"; exit 1; } || true
	@if $(MAKE) -s model-test MODEL_TEST_FILES="$(R13_MODEL_TEST_BUILD)/fault/trk_model_pkg.sv $(R13_SOURCES)/tb/trk_model_test.sv" \
		MODEL_TEST_BUILD=$(R13_MODEL_TEST_BUILD)/fault > $(R13_MODEL_TEST_BUILD)/fault/make.log 2>&1; then \
		echo "the model test of release 1.3 passed a model with loose ties"; exit 1; fi
	@grep -m 3 'BENCH FAIL' $(R13_MODEL_TEST_BUILD)/fault/sim.log

# the checksums must refuse a patch that applies but writes another trk_fit.sv
R13_SOURCES_FAULT = tests/cases/sources_patch_hold_at_6.sed
R13_FAULT_BUILD = $(R13_BUILD)/fault

sources-1.3-fault: $(R13_PATCH) $(R13_SOURCES_FAULT)
	@mkdir -p $(R13_FAULT_BUILD)
	sed -f $(R13_SOURCES_FAULT) $(R13_PATCH) > $(R13_FAULT_BUILD)/sources.patch
	@cmp -s $(R13_PATCH) $(R13_FAULT_BUILD)/sources.patch && { echo "$(R13_SOURCES_FAULT) changed nothing"; exit 1; } || true
	@if $(MAKE) -s sources-1.3 R13_BUILD=$(R13_FAULT_BUILD) R13_PATCH=$(R13_FAULT_BUILD)/sources.patch \
		> $(R13_FAULT_BUILD)/make.log 2>&1; then \
		echo "the release-1.3 checksums passed a patch that holds the quality at 6"; exit 1; fi
	@grep -x 'rtl/trk_fit.sv: FAILED' $(R13_FAULT_BUILD)/make.log
	@grep -x 'the patched sources are not those of release 1.3' $(R13_FAULT_BUILD)/make.log
