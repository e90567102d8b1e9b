# release-1.0 layout, rebuilt from the committed sources of release/1.0
# The sources are this tree's with release/1.0/sources.patch applied, checked
# against release/1.0/sources.md5, and the final DEF against release/1.0/final.def.md5.
BASE_BUILD ?= $(BUILD)/r1.0
BASE_SOURCES = $(BASE_BUILD)/src
BASE_SCOPE = design.json rtl tb model
BASE_PATCH = release/1.0/sources.patch
BASE_SUMS = release/1.0/sources.md5

.PHONY: base-sources base-1.0 base-1.0-check base-1.0-floorplan signoff-1.0

base-sources: $(BASE_SOURCES)/design.json

$(BASE_SOURCES)/design.json: $(BASE_PATCH) $(BASE_SUMS) $(shell find $(BASE_SCOPE) -type f)
	rm -rf $(BASE_SOURCES).new && mkdir -p $(BASE_SOURCES).new
	cp -r $(BASE_SCOPE) $(BASE_SOURCES).new/
	if grep -q '^diff ' $(BASE_PATCH); then patch -s -p1 -d $(BASE_SOURCES).new < $(BASE_PATCH); fi
	find $(BASE_SOURCES).new -name '*.orig' -delete
	cd $(BASE_SOURCES).new && grep -v '^#' $(abspath $(BASE_SUMS)) | md5sum -c --quiet - \
		|| { echo "the patched sources are not those of release 1.0"; exit 1; }
	cd $(BASE_SOURCES).new && test "$$(find $(BASE_SCOPE) -type f | sort)" = "$$(grep -v '^#' $(abspath $(BASE_SUMS)) | cut -c35- | sort)" \
		|| { echo "the patched sources hold files that release 1.0 has not"; exit 1; }
	python3 flow/base_design.py $(BASE_SOURCES).new/design.json $(BASE_SOURCES) > $(BASE_SOURCES).new/design.json.new
	mv $(BASE_SOURCES).new/design.json.new $(BASE_SOURCES).new/design.json
	rm -rf $(BASE_SOURCES) && mv $(BASE_SOURCES).new $(BASE_SOURCES)

# The layout is the full flow on the release-1.0 netlist in its own build folder.
BASE_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(BASE_SOURCES)/design.json"))["files"])')

BASE_MAKE = $(MAKE) FLOW_RELEASE=1.0 BUILD=$(BASE_BUILD) FLOW_BUILD=$(BASE_BUILD)/flow NETLIST=$(BASE_BUILD)/synth/trk_top.v \
	RTL_FILES="$(BASE_RTL_FILES)"

base-1.0: base-sources grade
	$(BASE_MAKE) synth finish

# The floorplan targets must see the release-1.0 netlist, or they would
# place the new one in build/r1.0 and leave its scan chains there.
base-1.0-floorplan: base-sources
	$(BASE_MAKE) check-floorplan check-floorplan-fault

base-1.0-check: base-1.0
	cd $(BASE_BUILD)/flow && md5sum -c $(abspath release/1.0/final.def.md5) \
		|| { echo "the rebuilt release-1.0 DEF differs from that of release 1.0"; exit 1; }

signoff-1.0: base-1.0-check
	signoff run signoff/trk_top_1_0.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/trk_top_1_0 $(SIGNOFF_ARGS)
	$(MAKE) check-transition TRANSITION_RUN=$(BUILD)/signoff/trk_top_1_0 TRANSITION_OUT=$(TRANSITION_BUILD)/1.0

# releases 1.0 to 1.3 rebuilt and signed off under their own configurations, apart from make signoff,
# each with the transition check on its own run; the rebuilds take the grade step first, so that
# make -j4 signoff-lineage SIGNOFF_THREADS=4 runs the two chains and then the four sign-off runs side
# by side, each layout still at THREADS
.PHONY: signoff-lineage
signoff-lineage: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
