# Top-level targets that the sign-off does not measure, and the SoC floorplan

PYTHON ?= python3
OPENROAD ?= openroad
CHECKS_DIR ?= build/checks

# Inputs
TOP_DEF ?= build/rnc_top/final.def
TOP_IR_DIR ?= build/signoff/rnc_top/ir
TOP_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TOP_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
TOP_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_PHY_LEF ?= views/abus_phy.lef
TOP_PARTITION_LEF ?= build/rnc_partition/rnc_partition.lef
SOC_FLOORPLAN ?= $(CHECKS_DIR)/rnc_top_floorplan.def
TOP_GDS ?= build/rnc_top/final.gds
KLAYOUT ?= klayout
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 2

TOP_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_PHY_LEF) $(TOP_PARTITION_LEF)
TOP_LEF_OPTIONS = $(addprefix --lef ,$(TOP_LEFS))
CASE_CELL_LEF_OPTIONS = --lef $(TOP_TECH_LEF) --lef $(TOP_CELL_LEF) --lef $(TOP_PHY_LEF)

.PHONY: check-channels check-keepout check-phy-ir check-strict-antenna check-own-cases soc-floorplan \
  check-soc-floorplan check-soc-floorplan-cases

# Checks
# Each check's log stays in the build directory and is shown, and the rule ends with its exit status.
define run_check
	@mkdir -p $(CHECKS_DIR)
	$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; exit $$status
endef

check-channels:
	$(call run_check,channels,$(PYTHON) scripts/check_channels.py $(TOP_DEF) $(TOP_LEF_OPTIONS))

check-keepout:
	$(call run_check,keepout,$(PYTHON) scripts/check_keepout.py $(TOP_DEF) $(TOP_LEF_OPTIONS))

check-phy-ir:
	$(call run_check,phy_ir,$(PYTHON) scripts/check_phy_ir.py \
	  --power VDD $(TOP_IR_DIR)/VDD.voltage.csv --ground VSS $(TOP_IR_DIR)/VSS.voltage.csv)

# The kit's antenna deck without credit for drivers that only a higher metal joins, on the whole top GDS
# with the partitions inside (about 30 minutes)
check-strict-antenna:
	$(call run_check,strict_antenna,$(PYTHON) scripts/check_strict_antenna.py $(TOP_GDS) --top rnc_top \
	  --work $(CHECKS_DIR)/strict_antenna --threads $(ANTENNA_THREADS) --klayout $(KLAYOUT))

# Bad cases
# A case passes only when its check exits with 1 and prints exactly the expected FAIL lines.
define bad_case
	@mkdir -p $(CHECKS_DIR)
	$(2) > $(CHECKS_DIR)/$(1).log 2>&1; test $$? -eq 1 || { cat $(CHECKS_DIR)/$(1).log; echo "$(1): the check did not fail"; exit 1; }
	grep '^FAIL' $(CHECKS_DIR)/$(1).log | diff tests/cases/$(1).expected -
endef

OWN_CASES = channels_wide keepout_cells phy_ir_drop phy_ir_unparsed phy_ir_missing phy_ir_corner \
  antenna_plate antenna_missing
.PHONY: $(addprefix case-,$(OWN_CASES))

check-own-cases: $(addprefix case-,$(OWN_CASES))

case-channels_wide:
	$(call bad_case,channels_wide,$(PYTHON) scripts/check_channels.py tests/cases/channels_wide.def \
	  $(CASE_CELL_LEF_OPTIONS) --lef tests/cases/channels_partition.lef)

case-keepout_cells:
	$(call bad_case,keepout_cells,$(PYTHON) scripts/check_keepout.py tests/cases/keepout_cells.def $(CASE_CELL_LEF_OPTIONS))

case-phy_ir_drop:
	$(call bad_case,phy_ir_drop,$(PYTHON) scripts/check_phy_ir.py \
	  --power VDD tests/cases/phy_ir_drop_VDD.voltage.csv --ground VSS tests/cases/phy_ir_good_VSS.voltage.csv)

case-phy_ir_unparsed:
	$(call bad_case,phy_ir_unparsed,$(PYTHON) scripts/check_phy_ir.py \
	  --power VDD tests/cases/phy_ir_unparsed_VDD.voltage.csv --ground VSS tests/cases/phy_ir_good_VSS.voltage.csv)

# The VSS file of this case does not exist.
case-phy_ir_missing:
	$(call bad_case,phy_ir_missing,$(PYTHON) scripts/check_phy_ir.py \
	  --power VDD tests/cases/phy_ir_missing_VDD.voltage.csv --ground VSS tests/cases/phy_ir_missing_VSS.voltage.csv)

case-phy_ir_corner:
	$(call bad_case,phy_ir_corner,$(PYTHON) scripts/check_phy_ir.py \
	  --power VDD tests/cases/phy_ir_corner_VDD.voltage.csv --ground VSS tests/cases/phy_ir_good_VSS.voltage.csv)

case-antenna_plate:
	@mkdir -p $(CHECKS_DIR)/antenna_plate
	$(KLAYOUT_PYTHON) tests/cases/antenna_plate.py $(CHECKS_DIR)/antenna_plate/antenna_plate.gds
	$(call bad_case,antenna_plate,$(PYTHON) scripts/check_strict_antenna.py $(CHECKS_DIR)/antenna_plate/antenna_plate.gds \
	  --top antenna_plate --work $(CHECKS_DIR)/antenna_plate --threads 1 --klayout $(KLAYOUT))

# The GDS of this case does not exist.
case-antenna_missing:
	$(call bad_case,antenna_missing,$(PYTHON) scripts/check_strict_antenna.py tests/cases/antenna_missing.gds \
	  --top antenna_missing --work $(CHECKS_DIR)/antenna_missing --threads 1 --klayout $(KLAYOUT))

# Partition area by stage
# One session reads one database, so each stage is dumped in a session of its own.
PNR ?= $(error PNR is not set: include tools/layout.mk)
AREA_DIR ?= build/area
AREA_STAGES := 2_floorplan 3_pdn 4_scan 5_place 6_cts 7_grt 8_route final

.PHONY: partition-area
partition-area:
	@mkdir -p $(AREA_DIR)
	for stage in $(AREA_STAGES); do \
	  AREA_DB=$(PART_DIR)/$$stage.odb AREA_OUT=$(AREA_DIR)/$$stage.tsv $(PNR) scripts/area_by_stage.tcl \
	    > $(AREA_DIR)/$$stage.log 2>&1 || { tail -5 $(AREA_DIR)/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/area_by_stage.py --netlist $(PART_DIR)/synth.v --output $(AREA_DIR)/partition_area.rst \
	  $(foreach stage,$(AREA_STAGES),$(stage)=$(AREA_DIR)/$(stage).tsv)
	cat $(AREA_DIR)/partition_area.rst

# SoC floorplan
# The writer reads the floorplan back in OpenROAD and keeps it only when the database matches.
soc-floorplan: $(SOC_FLOORPLAN)

$(SOC_FLOORPLAN): $(TOP_DEF) $(TOP_TECH_LEF) $(TOP_PHY_LEF) $(TOP_PARTITION_LEF) scripts/write_soc_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/write_soc_floorplan.py $(TOP_DEF) --tech-lef $(TOP_TECH_LEF) \
	  --lef $(TOP_PHY_LEF) --lef $(TOP_PARTITION_LEF) --output $@ --openroad $(OPENROAD)

# The floorplan against the routed top, read back with the kit's own technology LEF, which is the
# one the SoC reads it with
SOC_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

check-soc-floorplan: $(SOC_FLOORPLAN)
	$(call run_check,soc_floorplan,$(PYTHON) scripts/check_soc_floorplan.py $(SOC_FLOORPLAN) --top-def $(TOP_DEF) \
	  --lef $(SOC_TECH_LEF) --lef $(TOP_PHY_LEF) --lef $(TOP_PARTITION_LEF) \
	  --openroad $(OPENROAD) --klayout-python $(KLAYOUT_PYTHON))

# Its bad case holds a pin 9.6 um away from the small top beside it.
SOC_FLOORPLAN_CASES = soc_floorplan_moved_pin
.PHONY: $(addprefix case-,$(SOC_FLOORPLAN_CASES))

check-soc-floorplan-cases: $(addprefix case-,$(SOC_FLOORPLAN_CASES))

case-soc_floorplan_moved_pin:
	$(call bad_case,soc_floorplan_moved_pin,$(PYTHON) scripts/check_soc_floorplan.py tests/cases/soc_floorplan_moved_pin.def \
	  --top-def tests/cases/soc_floorplan_top.def --lef $(SOC_TECH_LEF) --lef $(TOP_PHY_LEF) \
	  --openroad $(OPENROAD) --klayout-python $(KLAYOUT_PYTHON))
