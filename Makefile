SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
# threads of each lineage sign-off run, which make -j4 signoff-lineage runs side by side
SIGNOFF_THREADS ?= $(THREADS)
COLUMNS ?= 8
ECO_BUILD = $(BUILD)/eco
R13_BUILD ?= $(BUILD)/r1.3
METAL_ECO_BUILD = $(R13_BUILD)/eco

include flow/speed_grade.mk
include tools/tools.mk
include grade/grade.mk
include flow/stages.mk
include flow/backend.mk
include flow/grade_settings.mk
include flow/base.mk
include flow/releases.mk
include flow/eco.mk
include flow/metal_eco.mk
include flow/checks.mk
include tools/checks.mk

.PHONY: all ci signoff clean

all: place

clean:
	rm -rf $(BUILD)/*

# landing checks, as CI runs them
ci:
	tests/run_ci.sh

# the layout to GDS, the sign-off run and the own checks on the final views
signoff:
	THREADS=$(THREADS) tests/run_signoff.sh
