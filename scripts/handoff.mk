# Hand-off to the SoC: views of both levels and of the PHY, flat timing and the floorplan
#
# Derived views keep a checksum file of their inputs, as the layout stages do, so that they are
# redone only when the content of an input changes. The folder itself is assembled afresh on
# every call, so that it never keeps a file of an older hand-off.

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
EXTRACTION_DIR := build/extraction

PART_VIEW_FILES = $(PART_DIR)/rnc_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART_DIR)/rnc_partition_$(corner).lib)
PART_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(PART_DIR)/rnc_partition.$(mode).sdc)
PART_BUDGET_SDC = $(PART_DIR)/rnc_partition.budgets.sdc
PART_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(PART_DIR)/rnc_partition_$(corner).spef)
TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/rnc_top_$(corner).lib)
TOP_MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(TOP_DIR)/rnc_top.$(mode).sdc)
TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/rnc_top_$(corner).spef)
TOP_GDS_CELLS = $(TOP_DIR)/gds_cells.txt

.PHONY: handoff handoff-views

handoff-views: $(PART_VIEW_FILES) $(PART_MODE_SDCS) $(PART_BUDGET_SDC) $(PART_SPEFS) \
  $(TOP_DIR)/rnc_top.lef $(TOP_LIBS) $(TOP_MODE_SDCS) $(TOP_SPEFS) $(TOP_GDS_CELLS)

# Extraction rules by corner
# Each corner scales the capacitance of the platform's rules by the factor that the sign-off's
# extraction applies at that corner, and keeps the resistance. The typical rules equal the
# platform's. The rules are written on every call and replaced only when they change, so that
# a new factor counts as new content.
RC_SCALE_slow := $(PART_SLOW_RC_SCALE)
RC_SCALE_typ := 1.0
RC_SCALE_fast := 0.88
EXTRACTION_RULES = $(foreach corner,$(HANDOFF_CORNERS),$(EXTRACTION_DIR)/rcx_$(corner).rules)

$(EXTRACTION_RULES): $(EXTRACTION_DIR)/rcx_%.rules: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scale_rcx_capacitance.py $(PART_RCX_RULES) $(RC_SCALE_$*) $@.new > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: rules changed"; fi

# Checksums
$(PART_DIR)/mode_sdc.md5: $(PART_DIR)/final.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) flow/partition_abstract.tcl FORCE
	$(part_checksum)
$(PART_DIR)/budgets.md5: $(PART_DIR)/final.md5 $(sort $(PART_SDC_FILES)) $(PART_SETTINGS) scripts/partition_budgets.tcl FORCE
	$(part_checksum)
$(foreach corner,$(HANDOFF_CORNERS),$(PART_DIR)/spef_$(corner).md5): $(PART_DIR)/spef_%.md5: \
  $(PART_DIR)/final.md5 $(EXTRACTION_DIR)/rcx_%.rules scripts/extract_spef.tcl FORCE
	$(part_checksum)
$(TOP_DIR)/views.md5: $(TOP_DIR)/final.md5 $(PART_DIR)/abstract.md5 $(TOP_SDC_FILES) $(TOP_SETTINGS) \
  flow/top_abstract.tcl $(wildcard views/abus_phy_*.lib) FORCE
	$(top_checksum)
$(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/spef_$(corner).md5): $(TOP_DIR)/spef_%.md5: \
  $(TOP_DIR)/final.md5 $(EXTRACTION_DIR)/rcx_%.rules scripts/extract_spef.tcl FORCE
	$(top_checksum)

# Partition views
# The LEF and the timing views come from the flow's abstract stage, which must have read the
# final database for a hand-off.
$(PART_MODE_SDCS): $(PART_DIR)/rnc_partition.%.sdc: $(PART_DIR)/mode_sdc.md5 | $(PART_DIR)/final.gds
	$(PART_ENV) ABSTRACT_VIEW=$* $(PNR) flow/partition_abstract.tcl > $(PART_DIR)/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(PART_DIR)/sdc_$*.log; exit 1; }
$(PART_BUDGET_SDC): $(PART_DIR)/budgets.md5 | $(PART_DIR)/final.gds
	$(PART_ENV) BUDGET_SDC=$@ $(PNR) scripts/partition_budgets.tcl > $(PART_DIR)/budgets.log 2>&1 || { rm -f $@; tail -20 $(PART_DIR)/budgets.log; exit 1; }

# Top views
# One session a view, since with several corners loaded every timing view takes the slow one.
# Each corner's timing view reads that corner's extraction.
define top_view
	$(TOP_ENV) ABSTRACT_VIEW=$(1) $(3) $(PNR) flow/top_abstract.tcl > $(TOP_DIR)/$(2).log 2>&1 || { rm -f $@; tail -20 $(TOP_DIR)/$(2).log; exit 1; }
endef

$(TOP_DIR)/rnc_top.lef: $(TOP_DIR)/views.md5 | $(TOP_DIR)/final.gds
	$(call top_view,lef,abstract_lef)
$(TOP_LIBS): $(TOP_DIR)/rnc_top_%.lib: $(TOP_DIR)/views.md5 $(TOP_DIR)/rnc_top_%.spef | $(TOP_DIR)/final.gds $(PART_VIEW_FILES)
	$(call top_view,$*,abstract_$*,ABSTRACT_SPEF=$(TOP_DIR)/rnc_top_$*.spef)
$(TOP_MODE_SDCS): $(TOP_DIR)/rnc_top.%.sdc: $(TOP_DIR)/views.md5 | $(TOP_DIR)/final.gds
	$(call top_view,$*,sdc_$*)

# Parasitics by corner, one session each
define extract_spef
	EXTRACT_DB=$(1)/final.odb EXTRACT_RULES=$(EXTRACTION_DIR)/rcx_$*.rules EXTRACT_SPEF=$@ \
	  $(PNR) scripts/extract_spef.tcl > $(1)/spef_$*.log 2>&1 || { rm -f $@; tail -20 $(1)/spef_$*.log; exit 1; }
endef

$(PART_SPEFS): $(PART_DIR)/rnc_partition_%.spef: $(PART_DIR)/spef_%.md5 | $(PART_DIR)/final.gds
	$(call extract_spef,$(PART_DIR))
$(TOP_SPEFS): $(TOP_DIR)/rnc_top_%.spef: $(TOP_DIR)/spef_%.md5 | $(TOP_DIR)/final.gds
	$(call extract_spef,$(TOP_DIR))

# Layout in the subsystem GDS
# The top's GDS holds the partitions' layout. The manifest says which macro cells are empty.
$(TOP_GDS_CELLS): $(TOP_DIR)/final.gds scripts/gds_cells.py
	$(KLAYOUT_PYTHON) scripts/gds_cells.py $(TOP_DIR)/final.gds --top rnc_top --cell rnc_partition \
	  --cell RM_IHPSG13_1P_256x32_c2_bm_bist --cell abus_phy > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Hand-off folder
# The flat timing reports come from make flat-timing, which times the sign-off's netlists and
# parasitics of both levels, so a sign-off run of both must be there.
HANDOFF_NOTES = --note rnc_top/rnc_top.gds "subsystem GDS: $$(cat $(TOP_GDS_CELLS))" \
  --note abus_phy/abus_phy.lef "abstract only: the PHY has no layout in this hand-off" \
  --note rnc_partition/rnc_partition.budgets.sdc "port budgets as the timer holds them, slow corner" \
  --note rnc_top_floorplan.def "SoC floorplan, checked against rnc_top/rnc_top.def" \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
    --note flat_timing/$(mode)_$(corner)/summary.txt "flat timing of the sign-off's netlists and parasitics in inputs.txt")) \
  $(foreach level,rnc_partition rnc_top,$(foreach corner,$(HANDOFF_CORNERS), \
    --note $(level)/$(level)_$(corner).spef "capacitance x$(RC_SCALE_$(corner)) of the platform's extraction rules"))

handoff: route handoff-views $(FLAT_SUMMARIES) check-soc-floorplan
	@test "$(PART_ABSTRACT_SOURCE)" = final || { echo "the partition's views must come from its final database"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/abus_phy $(HANDOFF)/flat_timing
	for level in rnc_partition rnc_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/final.def $(HANDOFF)/$$level/$$level.def; \
	  cp build/$$level/$$level.lef $(HANDOFF)/$$level/; \
	  for mode in $(HANDOFF_MODES); do cp build/$$level/$$level.$$mode.sdc $(HANDOFF)/$$level/; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/$$level/$${level}_$$corner.lib build/$$level/$${level}_$$corner.spef $(HANDOFF)/$$level/; \
	  done; \
	done
	cp $(PART_BUDGET_SDC) $(HANDOFF)/rnc_partition/
	cp views/abus_phy.lef views/abus_phy_slow.lib views/abus_phy_typ.lib views/abus_phy_fast.lib views/abus_phy.sv tb/abus_phy_pkg.sv \
	  $(HANDOFF)/abus_phy/
	for run in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))); do \
	  mkdir -p $(HANDOFF)/flat_timing/$$run; \
	  cp $(FLAT_DIR)/$$run/summary.txt $(FLAT_DIR)/$$run/inputs.txt $(FLAT_DIR)/$$run/*.rpt $(HANDOFF)/flat_timing/$$run/; \
	done
	cp $(SOC_FLOORPLAN) $(HANDOFF)/rnc_top_floorplan.def
	$(PYTHON) scripts/write_manifest.py $(HANDOFF) $(HANDOFF_NOTES)
