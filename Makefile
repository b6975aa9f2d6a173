# Road-noise cancellation engine: build, layout and checks
#
# make synth      synthesis of both levels
# make place      partition and top through placement, with the partition's abstract
# make route      both levels to GDS, with the partition's abstract from its final database
# make images     layout pictures
# make check      floorplan checks of both placed levels, and their bad cases
# make function   sign-off's lock, design, bench, mutants and coverage checks of both levels
# make early      sign-off's early constraint checks of both placed levels
# make handoff    the hand-off folder: views of both levels and the PHY, flat timing, SoC floorplan, manifest
# make signoff    a clean build of both levels, the full sign-off and the project's own checks
# make ci         the checks that CI runs

SHELL := /bin/bash
export OPENROAD_THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_DIR := build/ci

include tools/tools.mk
include tools/sim.mk
include flow/partition.mk
include flow/top.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/handoff.mk

.PHONY: all synth place route images check function function-partition function-top early early-partition early-top \
  routed routed-partition routed-top handoff signoff own-checks ci clean

all: place images

synth: synth_partition synth_top

place: part_place part_abstract top_place

route: part_final part_abstract top_final

images: part_image top_image part_image_routed top_image_routed

check: part_check part_check_cases top_check top_check_test

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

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

# Checks of a routed level that CI makes with the sign-off command: unconstrained ends, constraints
# that match nothing, macros, supplies, opens and router DRC, antennas and slack at every corner
ROUTED_CHECKS ?= macros,grid,routing,antenna,slack,constrained,sdc

routed: routed-partition routed-top

routed-partition:
	$(SIGNOFF) run signoff/rnc_partition.toml -j $(SIGNOFF_CORES) --only $(ROUTED_CHECKS) --out $(CI_DIR)/rnc_partition_routed

routed-top:
	$(SIGNOFF) run signoff/rnc_top.toml -j $(SIGNOFF_CORES) --only $(ROUTED_CHECKS) --out $(CI_DIR)/rnc_top_routed

# Own checks of the targets that the sign-off command does not measure
own-checks: part_check check-channels check-keepout check-phy-ir flat-timing check-flat-timing check-port-clocks \
  check-strict-antenna check-soc-floorplan sim-scan-shift sim-reset-x

# Full sign-off
signoff:
	scripts/signoff_steps.sh

ci:
	scripts/ci_steps.sh

clean:
	rm -rf build/rnc_partition build/rnc_top $(CI_DIR) $(HANDOFF) $(EXTRACTION_DIR) build/signoff
