# Top layout stages
#
# A stage reruns when the content of its inputs changes: each keeps a checksum file that is
# rewritten only on a change, and the stage depends on that file rather than on the inputs' dates.

PNR ?= $(error PNR is not set: include tools/layout.mk)
LAYOUT_HOOKS ?= $(error LAYOUT_HOOKS is not set: include tools/layout.mk)
OPENROAD ?= openroad

PART_DIR ?= build/rnc_partition
TOP_DIR ?= build/rnc_top
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC ?= constraints/rnc_top.flow.sdc
TOP_FUNC_SDC ?= constraints/rnc_top.func.sdc
TOP_PARTITION_LEF ?= $(PART_DIR)/rnc_partition.lef
TOP_PARTITION_LIB ?= $(PART_DIR)/rnc_partition_slow.lib
TOP_PHY_LEF ?= views/abus_phy.lef
TOP_PHY_LIB ?= views/abus_phy_slow.lib
TOP_SETTINGS := flow/rnc_top.settings.tcl
TOP_IMAGE := doc/images/rnc_top_placed.png
TOP_ROUTED_IMAGE := doc/images/rnc_top_routed.png

TOP_SDC_FILES = $(sort $(TOP_SDC) $(TOP_FUNC_SDC) $(wildcard constraints/rnc_top.*.sdc) \
  constraints/derates.sdc constraints/design_rules.sdc)
TOP_PARTITION_FAST_LIB ?= $(PART_DIR)/rnc_partition_fast.lib
TOP_PARTITION_GDS ?= $(PART_DIR)/final.gds
TOP_VIEWS = $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PHY_LEF) $(TOP_PHY_LIB)
TOP_TIMING_VIEWS = $(TOP_PARTITION_LIB) $(TOP_PARTITION_FAST_LIB) views/abus_phy_fast.lib
TOP_ENV = TOP_BUILD=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SDC=$(TOP_SDC) TOP_FUNC_SDC=$(TOP_FUNC_SDC) \
  TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) TOP_PARTITION_LIB=$(TOP_PARTITION_LIB) \
  TOP_PHY_LEF=$(TOP_PHY_LEF) TOP_PHY_LIB=$(TOP_PHY_LIB) \
  TOP_PARTITION_FAST_LIB=$(TOP_PARTITION_FAST_LIB) TOP_PARTITION_GDS=$(TOP_PARTITION_GDS)

.PHONY: top_image_routed top_floorplan top_pdn top_scan top_place top_cts top_grt top_route top_final top_image top_check top_check_test FORCE
top_floorplan: $(TOP_DIR)/2_floorplan.odb
top_pdn: $(TOP_DIR)/3_pdn.odb
top_scan: $(TOP_DIR)/4_scan.odb
top_place: $(TOP_DIR)/5_place.odb
top_cts: $(TOP_DIR)/6_cts.odb
top_grt: $(TOP_DIR)/7_grt.odb
top_route: $(TOP_DIR)/8_route.odb
top_final: $(TOP_DIR)/final.gds
top_image: $(TOP_IMAGE)
top_image_routed: $(TOP_ROUTED_IMAGE)
top_check: $(TOP_DIR)/check_floorplan.log

# Checksums
define top_checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(TOP_DIR)/2_floorplan.md5: $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_SETTINGS) flow/top_floorplan.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/3_pdn.md5: $(TOP_DIR)/2_floorplan.md5 $(TOP_SETTINGS) flow/top_pdn.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/4_scan.md5: $(TOP_DIR)/3_pdn.md5 $(TOP_SETTINGS) flow/top_scan.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/5_place.md5: $(TOP_DIR)/4_scan.md5 $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/top_place.tcl flow/scan_stitch.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/6_cts.md5: $(TOP_DIR)/5_place.md5 $(TOP_SDC_FILES) $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) flow/top_cts.tcl \
  $(LAYOUT_HOOKS) FORCE
	$(top_checksum)
$(TOP_DIR)/7_grt.md5: $(TOP_DIR)/6_cts.md5 $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/top_grt.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/8_route.md5: $(TOP_DIR)/7_grt.md5 $(TOP_SDC_FILES) $(TOP_SETTINGS) flow/top_route.tcl $(LAYOUT_HOOKS) FORCE
	$(top_checksum)
$(TOP_DIR)/final.md5: $(TOP_DIR)/8_route.md5 $(TOP_SDC_FILES) $(TOP_PARTITION_GDS) $(TOP_SETTINGS) flow/top_final.tcl \
  $(LAYOUT_HOOKS) FORCE
	$(top_checksum)
$(TOP_DIR)/image.md5: $(TOP_DIR)/5_place.md5 flow/top_image.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/image_routed.md5: $(TOP_DIR)/final.md5 flow/top_image.tcl FORCE
	$(top_checksum)
$(TOP_DIR)/check.md5: $(TOP_DIR)/5_place.md5 scripts/check_floorplan_top.py scripts/check_floorplan.py FORCE
	$(top_checksum)

# Stages
# Each log is kept beside its database; a failing stage shows the end of its log.
define top_stage
	$(TOP_ENV) $(PNR) flow/top_$(1).tcl > $(TOP_DIR)/$(2).log 2>&1 || { tail -30 $(TOP_DIR)/$(2).log; exit 1; }
endef

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.md5
	$(call top_stage,floorplan,2_floorplan)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.md5 | $(TOP_DIR)/2_floorplan.odb
	$(call top_stage,pdn,3_pdn)
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_scan.md5 | $(TOP_DIR)/3_pdn.odb
	$(call top_stage,scan,4_scan)
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.md5 | $(TOP_DIR)/4_scan.odb
	$(call top_stage,place,5_place)
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.md5 | $(TOP_DIR)/5_place.odb
	$(call top_stage,cts,6_cts)
$(TOP_DIR)/7_grt.odb: $(TOP_DIR)/7_grt.md5 | $(TOP_DIR)/6_cts.odb
	$(call top_stage,grt,7_grt)
$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_route.md5 | $(TOP_DIR)/7_grt.odb
	$(call top_stage,route,8_route)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.md5 | $(TOP_DIR)/8_route.odb
	$(call top_stage,final,final)

# Picture and floorplan check
$(TOP_IMAGE): $(TOP_DIR)/image.md5 | $(TOP_DIR)/5_place.odb
	@mkdir -p $(@D)
	@rm -f $@
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_DIR)/5_place.def IMAGE_FILE=$@ \
	  $(OPENROAD) -gui -no_init flow/top_image.tcl > $(TOP_DIR)/image.log 2>&1
	@test -s $@ || { tail -20 $(TOP_DIR)/image.log; exit 1; }
$(TOP_ROUTED_IMAGE): $(TOP_DIR)/image_routed.md5 | $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	@rm -f $@
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_ROUTES=1 IMAGE_FILE=$@ \
	  $(OPENROAD) -gui -no_init flow/top_image.tcl > $(TOP_DIR)/image_routed.log 2>&1
	@test -s $@ || { tail -20 $(TOP_DIR)/image_routed.log; exit 1; }
$(TOP_DIR)/check_floorplan.log: $(TOP_DIR)/check.md5 | $(TOP_DIR)/5_place.odb
	$(TOP_ENV) python3 scripts/check_floorplan_top.py $(TOP_DIR)/5_place.def > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# The check must fail on a bad floorplan, with exactly the listed failures.
top_check_test:
	@mkdir -p $(TOP_DIR)
	python3 scripts/check_floorplan_top.py tests/cases/check_floorplan_top_bad.def \
	  --settings tests/cases/check_floorplan_top_bad_settings.tcl > $(TOP_DIR)/check_floorplan_bad.log 2>&1; \
	  test $$? -eq 1 || { echo "the check passed a bad floorplan"; exit 1; }
	grep '^FAIL' $(TOP_DIR)/check_floorplan_bad.log | diff tests/cases/check_floorplan_top_bad.expected -
