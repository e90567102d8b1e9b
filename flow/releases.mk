# releases 1.2 and 1.3 on copies of the sources
# Each copy is this tree's sources with release/VERSION/sources.patch applied, checked against
# release/VERSION/sources.md5, and built in a folder of its own with the period of those releases.
RELEASE_SCOPE = design.json rtl tb model
RELEASE_SOURCES = $(shell find $(RELEASE_SCOPE) -type f)

define release_copy
	rm -rf $(1).new && mkdir -p $(1).new
	cp -r $(RELEASE_SCOPE) $(1).new/
	patch -s -p1 --no-backup-if-mismatch -d $(1).new < $(2)
	cd $(1).new && grep -v '^#' $(abspath $(3)) | md5sum -c --quiet - \
		|| { echo "the patched sources are not those of release $(4)"; exit 1; }
	cd $(1).new && test "$$(find $(RELEASE_SCOPE) -type f | sort)" = "$$(grep -v '^#' $(abspath $(3)) | cut -c35- | sort)" \
		|| { echo "the patched sources hold files that release $(4) has not"; exit 1; }
	python3 flow/base_design.py $(1).new/design.json $(1) > $(1).new/design.json.new
	mv $(1).new/design.json.new $(1).new/design.json
	rm -rf $(1) && mv $(1).new $(1)
endef

R12_BUILD ?= $(BUILD)/r1.2
R12_SOURCES = $(R12_BUILD)/src
R12_PATCH = release/1.2/sources.patch
R12_SUMS = release/1.2/sources.md5
R12_NETLIST = $(R12_BUILD)/synth/trk_top.v
R12_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(R12_SOURCES)/design.json"))["files"])')

R13_SOURCES = $(R13_BUILD)/src
R13_PATCH = release/1.3/sources.patch
R13_SUMS = release/1.3/sources.md5

.PHONY: sources-1.2 synth-1.2 sources-1.3 synth-1.3 model-test-1.3 model-test-1.3-fault equivalence-1.3 \
	equivalence-1.3-fault-free equivalence-1.3-fault

sources-1.2: $(R12_SOURCES)/design.json

$(R12_SOURCES)/design.json: $(R12_PATCH) $(R12_SUMS) $(RELEASE_SOURCES)
	$(call release_copy,$(R12_SOURCES),$(R12_PATCH),$(R12_SUMS),1.2)

synth-1.2: sources-1.2 grade
	$(MAKE) FLOW_RELEASE=1.2 BUILD=$(R12_BUILD) RTL_FILES="$(R12_RTL_FILES)" synth

sources-1.3: $(R13_SOURCES)/design.json

$(R13_SOURCES)/design.json: $(R13_PATCH) $(R13_SUMS) $(RELEASE_SOURCES)
	$(call release_copy,$(R13_SOURCES),$(R13_PATCH),$(R13_SUMS),1.3)

# synthesis of the copy in its own build folder
R13_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(R13_SOURCES)/design.json"))["files"])')

synth-1.3: sources-1.3 grade
	$(MAKE) FLOW_RELEASE=1.3 BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL_FILES)" synth

# R13_EQUIV_NETLIST names another netlist, such as the final one of the metal-only ECO
R13_EQUIV_NETLIST ?= $(R13_BUILD)/synth/trk_top.v
R13_EQUIV = $(MAKE) FLOW_RELEASE=1.3 BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL_FILES)"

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
R12_SOURCES_FAULT = tests/cases/sources_patch_divide_by_8.sed
R12_FAULT_BUILD = $(R12_BUILD)/fault

.PHONY: sources-1.2-fault
sources-1.2-fault: $(R12_PATCH) $(R12_SOURCES_FAULT)
	@mkdir -p $(R12_FAULT_BUILD)
	sed -f $(R12_SOURCES_FAULT) $(R12_PATCH) > $(R12_FAULT_BUILD)/sources.patch
	@cmp -s $(R12_PATCH) $(R12_FAULT_BUILD)/sources.patch && { echo "$(R12_SOURCES_FAULT) changed nothing"; exit 1; } || true
	@if $(MAKE) -s sources-1.2 R12_BUILD=$(R12_FAULT_BUILD) R12_PATCH=$(R12_FAULT_BUILD)/sources.patch \
		> $(R12_FAULT_BUILD)/make.log 2>&1; then \
		echo "the release-1.2 checksums passed a patch that divides the count by 8"; exit 1; fi
	@grep -x 'rtl/trk_fit.sv: FAILED' $(R12_FAULT_BUILD)/make.log
	@grep -x 'the patched sources are not those of release 1.2' $(R12_FAULT_BUILD)/make.log
