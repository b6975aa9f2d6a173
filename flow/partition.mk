# Partition layout stages
#
# Each stage keeps a checksum file of its inputs, rewritten only when their content
# changes, and the stage depends on that file, so that a new date alone redoes nothing.

PNR ?= $(error PNR is not set: include tools/layout.mk)
LAYOUT_HOOKS ?= $(error LAYOUT_HOOKS is not set: include tools/layout.mk)
OPENROAD ?= openroad
PYTHON ?= python3

PART_DIR ?= build/rnc_partition
PART_NETLIST ?= $(PART_DIR)/synth.v
PART_SDC ?= constraints/rnc_partition.flow.sdc
PART_VIEWS_SDC ?= constraints/rnc_partition.views.sdc
PART_SDC_FILES = $(PART_SDC) $(PART_VIEWS_SDC) $(wildcard constraints/rnc_partition.*.sdc constraints/derates.sdc constraints/design_rules.sdc)
PART_SETTINGS := flow/rnc_partition.settings.tcl
PART_IMAGE := doc/images/rnc_partition_placed.png
PART_ROUTED_IMAGE := doc/images/rnc_partition_routed.png

PART_ENV = RESULTS_DIR=$(PART_DIR) PART_NETLIST=$(PART_NETLIST) PART_SDC=$(PART_SDC) PART_VIEWS_SDC=$(PART_VIEWS_SDC)

PART_ABSTRACT_SOURCE ?= final

.PHONY: part_image_routed part_floorplan part_pdn part_scan part_place part_cts part_grt part_route part_final part_abstract part_image part_check part_check_cases FORCE
part_floorplan: $(PART_DIR)/2_floorplan.odb
part_pdn: $(PART_DIR)/3_pdn.odb
part_scan: $(PART_DIR)/4_scan.odb
part_place: $(PART_DIR)/5_place.odb
part_cts: $(PART_DIR)/6_cts.odb
part_grt: $(PART_DIR)/7_grt.odb
part_route: $(PART_DIR)/8_route.odb
part_final: $(PART_DIR)/final.gds
part_abstract: $(PART_DIR)/rnc_partition.lef $(foreach corner,slow typ fast,$(PART_DIR)/rnc_partition_$(corner).lib)
part_image: $(PART_IMAGE)
part_image_routed: $(PART_ROUTED_IMAGE)
part_check: $(PART_DIR)/check_floorplan.log

# Checksums
define part_checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(PART_DIR)/2_floorplan.md5: $(PART_NETLIST) $(PART_SETTINGS) flow/partition_floorplan.tcl FORCE
	$(part_checksum)
$(PART_DIR)/3_pdn.md5: $(PART_DIR)/2_floorplan.md5 $(PART_SETTINGS) flow/partition_pdn.tcl FORCE
	$(part_checksum)
$(PART_DIR)/4_scan.md5: $(PART_DIR)/3_pdn.md5 $(PART_SETTINGS) flow/partition_scan.tcl FORCE
	$(part_checksum)
$(PART_DIR)/5_place.md5: $(PART_DIR)/4_scan.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_place.tcl flow/scan_stitch.tcl \
  $(LAYOUT_HOOKS) FORCE
	$(part_checksum)
$(PART_DIR)/6_cts.md5: $(PART_DIR)/5_place.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_cts.tcl $(LAYOUT_HOOKS) FORCE
	$(part_checksum)
$(PART_DIR)/7_grt.md5: $(PART_DIR)/6_cts.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_grt.tcl FORCE
	$(part_checksum)
$(PART_DIR)/8_route.md5: $(PART_DIR)/7_grt.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_route.tcl \
  $(PART_DIR)/rcx_slow.rules $(LAYOUT_HOOKS) FORCE
	$(part_checksum)
$(PART_DIR)/final.md5: $(PART_DIR)/8_route.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_final.tcl \
  $(LAYOUT_HOOKS) FORCE
	$(part_checksum)
$(PART_DIR)/abstract.md5: $(PART_DIR)/$(PART_ABSTRACT_SOURCE).md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_abstract.tcl FORCE
	$(part_checksum)
$(PART_DIR)/image.md5: $(PART_DIR)/5_place.md5 flow/partition_image.tcl FORCE
	$(part_checksum)
$(PART_DIR)/image_routed.md5: $(PART_DIR)/final.md5 flow/partition_image.tcl FORCE
	$(part_checksum)
$(PART_DIR)/check.md5: $(PART_DIR)/5_place.md5 $(PART_NETLIST) $(PART_SETTINGS) scripts/check_floorplan.py FORCE
	$(part_checksum)

# Stages
$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_floorplan.md5
	$(PART_ENV) $(PNR) flow/partition_floorplan.tcl > $(PART_DIR)/2_floorplan.log 2>&1 || { tail -30 $(PART_DIR)/2_floorplan.log; exit 1; }
$(PART_DIR)/3_pdn.odb: $(PART_DIR)/3_pdn.md5 | $(PART_DIR)/2_floorplan.odb
	$(PART_ENV) $(PNR) flow/partition_pdn.tcl > $(PART_DIR)/3_pdn.log 2>&1 || { tail -30 $(PART_DIR)/3_pdn.log; exit 1; }
$(PART_DIR)/4_scan.odb: $(PART_DIR)/4_scan.md5 | $(PART_DIR)/3_pdn.odb
	$(PART_ENV) $(PNR) flow/partition_scan.tcl > $(PART_DIR)/4_scan.log 2>&1 || { tail -30 $(PART_DIR)/4_scan.log; exit 1; }
$(PART_DIR)/5_place.odb: $(PART_DIR)/5_place.md5 | $(PART_DIR)/4_scan.odb
	$(PART_ENV) $(PNR) flow/partition_place.tcl > $(PART_DIR)/5_place.log 2>&1 || { tail -30 $(PART_DIR)/5_place.log; exit 1; }

$(PART_DIR)/6_cts.odb: $(PART_DIR)/6_cts.md5 | $(PART_DIR)/5_place.odb
	$(PART_ENV) $(PNR) flow/partition_cts.tcl > $(PART_DIR)/6_cts.log 2>&1 || { tail -30 $(PART_DIR)/6_cts.log; exit 1; }
$(PART_DIR)/7_grt.odb: $(PART_DIR)/7_grt.md5 | $(PART_DIR)/6_cts.odb
	$(PART_ENV) $(PNR) flow/partition_grt.tcl > $(PART_DIR)/7_grt.log 2>&1 || { tail -30 $(PART_DIR)/7_grt.log; exit 1; }
# Extraction rules of the sign-off's slow corner, whose capacitance is 12% above the platform's.
# The rules are written on every call and replaced only when they change, and 8_route.md5 holds
# their content, so that a new factor, a new scaling script or new platform rules reroute the
# partition, and a new date alone does not.
PART_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
PART_SLOW_RC_SCALE ?= 1.12
$(PART_DIR)/rcx_slow.rules: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scale_rcx_capacitance.py $(PART_RCX_RULES) $(PART_SLOW_RC_SCALE) $@.new > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: rules changed"; fi

$(PART_DIR)/8_route.odb: $(PART_DIR)/8_route.md5 | $(PART_DIR)/7_grt.odb
	$(PART_ENV) $(PNR) flow/partition_route.tcl > $(PART_DIR)/8_route.log 2>&1 || { tail -30 $(PART_DIR)/8_route.log; exit 1; }
$(PART_DIR)/final.gds: $(PART_DIR)/final.md5 | $(PART_DIR)/8_route.odb
	$(PART_ENV) $(PNR) flow/partition_final.tcl > $(PART_DIR)/final.log 2>&1 || { tail -30 $(PART_DIR)/final.log; exit 1; }

# Abstract views, from the final database unless PART_ABSTRACT_SOURCE names an earlier stage.
# From the final database, each corner's timing view reads that corner's extraction.
PART_ABSTRACT_DB = $(if $(filter final,$(PART_ABSTRACT_SOURCE)),$(PART_DIR)/final.gds,$(PART_DIR)/$(PART_ABSTRACT_SOURCE).odb)
PART_ABSTRACT_SPEF = $(if $(filter final,$(PART_ABSTRACT_SOURCE)),$(PART_DIR)/rnc_partition_%.spef)
$(PART_DIR)/rnc_partition.lef: $(PART_DIR)/abstract.md5 | $(PART_ABSTRACT_DB)
	$(PART_ENV) ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) ABSTRACT_VIEW=lef $(PNR) flow/partition_abstract.tcl > $(PART_DIR)/abstract_lef.log 2>&1 || { tail -30 $(PART_DIR)/abstract_lef.log; exit 1; }
$(PART_DIR)/rnc_partition_%.lib: $(PART_DIR)/abstract.md5 $(PART_ABSTRACT_SPEF) | $(PART_ABSTRACT_DB)
	$(PART_ENV) ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) ABSTRACT_VIEW=$* ABSTRACT_SPEF=$(PART_DIR)/rnc_partition_$*.spef $(PNR) flow/partition_abstract.tcl > $(PART_DIR)/abstract_$*.log 2>&1 || { tail -30 $(PART_DIR)/abstract_$*.log; exit 1; }

# Picture and floorplan check
$(PART_IMAGE): $(PART_DIR)/image.md5 | $(PART_DIR)/5_place.odb
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART_DIR)/5_place.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -exit flow/partition_image.tcl
$(PART_ROUTED_IMAGE): $(PART_DIR)/image_routed.md5 | $(PART_DIR)/final.gds
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART_DIR)/final.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -exit flow/partition_image.tcl
$(PART_DIR)/check_floorplan.log: $(PART_DIR)/check.md5 | $(PART_DIR)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py rnc_partition $(PART_DIR)/5_place.def --netlist $(PART_NETLIST) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@; cat $@

# The check must fail on the bad floorplan in tests/cases, for each of the expected reasons
part_check_cases:
	@mkdir -p $(PART_DIR)
	$(PYTHON) scripts/check_floorplan.py rnc_partition tests/cases/check_floorplan_bad.def \
	  --settings tests/cases/check_floorplan_bad_settings.tcl --netlist tests/cases/check_floorplan_bad_netlist.v \
	  > $(PART_DIR)/check_floorplan_bad.log 2>&1; \
	  test $$? -eq 1 && grep '^FAIL' $(PART_DIR)/check_floorplan_bad.log | diff tests/cases/check_floorplan_bad.expected -
