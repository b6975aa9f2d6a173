# Road-noise cancellation engine: build, layout and checks
#
# make synth      synthesis of both levels
# make place      partition and top through placement, with the partition's abstract
# make images     layout pictures
# make check      floorplan checks of both placed levels, and their bad cases
# make function   sign-off's lock, design, bench and mutants checks of both levels
# make early      sign-off's early constraint checks of both placed levels
# make ci         all of the above, as CI runs it

SHELL := /bin/bash
export OPENROAD_THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_DIR := build/ci

include tools/tools.mk
include flow/partition.mk
include flow/top.mk

.PHONY: all synth place images check function function-partition function-top early early-partition early-top ci clean

all: place images

synth: synth_partition synth_top

place: part_place part_abstract top_place

images: part_image top_image

check: part_check part_check_cases top_check top_check_test

FUNCTION_CHECKS ?= lock,design,bench,mutants

function: function-partition function-top

function-partition:
	$(SIGNOFF) run signoff/rnc_partition.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/rnc_partition_function

function-top:
	$(SIGNOFF) run signoff/rnc_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/rnc_top_function

early: early-partition early-top

early-partition: part_place
	$(SIGNOFF) run signoff/rnc_partition.toml -j $(SIGNOFF_CORES) --early $(PART_DIR)/5_place.def --out $(CI_DIR)/rnc_partition_early

early-top: top_place
	$(SIGNOFF) run signoff/rnc_top.toml -j $(SIGNOFF_CORES) --early $(TOP_DIR)/5_place.def --out $(CI_DIR)/rnc_top_early

ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/rnc_partition build/rnc_top $(CI_DIR)
