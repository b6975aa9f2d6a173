# Scan shift and reset X simulations of the netlists, with their bad cases

SHELL := /bin/bash
POPPY ?= poppy
SIM_PYTHON ?= python3
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_DIR ?= build/sim

# Inputs
PART_FINAL_NETLIST ?= build/rnc_partition/final.v
TOP_FINAL_NETLIST ?= build/rnc_top/final.v
PART_SCAN_CHAINS ?= build/rnc_partition/scan_chains.tsv
TOP_SCAN_CHAINS ?= build/rnc_top/scan_chains.tsv
SCAN_SHIFT_BENCH ?= tb/scan_shift_tb.sv
RESET_X_BENCH ?= tb/reset_x_tb.sv
SIM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS ?= $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_PART_SRAM_MODELS ?= $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
SIM_TOP_SRAM_MODELS ?= $(SIM_PART_SRAM_MODELS) $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SIM_PHY_MODEL ?= tb/abus_phy_pkg.sv views/abus_phy.sv
SIM_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_CASES ?= $(basename $(notdir $(wildcard tests/cases/scan_shift_*.py tests/cases/reset_x_*.py)))

# Simulator commands
# Netlists run at zero delay with the cells' specify blocks off, from an unknown start.
SIM_SOURCE_RUN = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) +seed=$(SIM_SEED)
SIM_NETLIST_RUN = $(SIM_SOURCE_RUN) -nospecify

SIM_TOP_FILES = -DFUNCTIONAL $(SIM_TOP_SRAM_MODELS) $(SIM_CELL_MODELS) $(SIM_PHY_MODEL)

# $(call sim_run,DIR,COMMAND,BENCH TOP,FILES,ARGUMENTS) runs one bench and keeps its exit status
define sim_run
@mkdir -p $(1)
@printf '%s\n' $(4) > $(1)/files.f
@start=$$SECONDS; $(2) -f $(1)/files.f $(5) --top $(3) > $(1)/run.log 2>&1; echo $$? > $(1)/status; \
  echo "$(1): exit $$(cat $(1)/status) after $$((SECONDS - start)) s"
endef

# $(call sim_check,DIR) passes on exit 0 with BENCH PASS and no BENCH FAIL
define sim_check
@grep -E '^(SCAN|BENCH)' $(1)/run.log || tail -20 $(1)/run.log
@test "$$(cat $(1)/status)" = 0 && grep -q '^BENCH PASS' $(1)/run.log && ! grep -q '^BENCH FAIL' $(1)/run.log
endef

# $(call sim_inputs,FILES) stops on a missing input
define sim_inputs
@for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
endef

.PHONY: sim-scan-shift sim-scan-shift-partition sim-scan-shift-top sim-reset-x sim-reset-x-rtl sim-cases

sim-scan-shift: sim-scan-shift-partition sim-scan-shift-top

sim-scan-shift-partition:
	$(call sim_inputs,$(PART_FINAL_NETLIST) $(PART_SCAN_CHAINS))
	@mkdir -p $(SIM_DIR)/scan_shift_partition
	$(SIM_PYTHON) scripts/scan_shift_chains.py rnc_partition $(PART_SCAN_CHAINS) \
	  --flops $(SIM_DIR)/scan_shift_partition/scan_shift_flops.svh > $(SIM_DIR)/scan_shift_partition/chains.args
	$(call sim_run,$(SIM_DIR)/scan_shift_partition,$(SIM_NETLIST_RUN),scan_shift_tb,\
	  -DFUNCTIONAL -DSCAN_SHIFT_PARTITION $(SIM_PART_SRAM_MODELS) $(SIM_CELL_MODELS) $(PART_FINAL_NETLIST) $(SCAN_SHIFT_BENCH),\
	  -f $(SIM_DIR)/scan_shift_partition/chains.args +incdir+$(SIM_DIR)/scan_shift_partition)
	$(call sim_check,$(SIM_DIR)/scan_shift_partition)

sim-scan-shift-top:
	$(call sim_inputs,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_SCAN_CHAINS) $(TOP_SCAN_CHAINS))
	@mkdir -p $(SIM_DIR)/scan_shift_top
	$(SIM_PYTHON) scripts/scan_shift_chains.py rnc_top $(PART_SCAN_CHAINS) $(TOP_SCAN_CHAINS) \
	  --flops $(SIM_DIR)/scan_shift_top/scan_shift_flops.svh > $(SIM_DIR)/scan_shift_top/chains.args
	$(call sim_run,$(SIM_DIR)/scan_shift_top,$(SIM_NETLIST_RUN),scan_shift_tb,\
	  $(SIM_TOP_FILES) $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(SCAN_SHIFT_BENCH),-f $(SIM_DIR)/scan_shift_top/chains.args +incdir+$(SIM_DIR)/scan_shift_top)
	$(call sim_check,$(SIM_DIR)/scan_shift_top)

sim-reset-x:
	$(call sim_inputs,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	$(call sim_run,$(SIM_DIR)/reset_x,$(SIM_NETLIST_RUN),reset_x_tb,\
	  $(SIM_TOP_FILES) $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(RESET_X_BENCH),)
	$(call sim_check,$(SIM_DIR)/reset_x)

sim-reset-x-rtl:
	$(call sim_run,$(SIM_DIR)/reset_x_rtl,$(SIM_SOURCE_RUN),reset_x_tb,$(SIM_TOP_FILES) $(SIM_RTL) $(RESET_X_BENCH),)
	$(call sim_check,$(SIM_DIR)/reset_x_rtl)

# Bad cases
# Each script in tests/cases writes a bad copy of the netlists (and, for a scan case, of the chain
# files). Its run must exit non-zero and add exactly the FAIL lines of its .expected file, taken up
# to the colon, to those of the good inputs.
sim-cases: $(addprefix sim-case-,$(SIM_CASES))

.PHONY: sim-case-base-scan_shift sim-case-base-reset_x

sim-case-base-scan_shift:
	$(call sim_inputs,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_SCAN_CHAINS) $(TOP_SCAN_CHAINS))
	@mkdir -p $(SIM_DIR)/cases/base_scan_shift
	$(SIM_PYTHON) scripts/scan_shift_chains.py rnc_top $(PART_SCAN_CHAINS) $(TOP_SCAN_CHAINS) \
	  --flops $(SIM_DIR)/cases/base_scan_shift/scan_shift_flops.svh > $(SIM_DIR)/cases/base_scan_shift/chains.args
	$(call sim_run,$(SIM_DIR)/cases/base_scan_shift,$(SIM_NETLIST_RUN),scan_shift_tb,\
	  $(SIM_TOP_FILES) $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(SCAN_SHIFT_BENCH),\
	  -f $(SIM_DIR)/cases/base_scan_shift/chains.args +incdir+$(SIM_DIR)/cases/base_scan_shift)

sim-case-base-reset_x:
	$(call sim_inputs,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	$(call sim_run,$(SIM_DIR)/cases/base_reset_x,$(SIM_NETLIST_RUN),reset_x_tb,\
	  $(SIM_TOP_FILES) $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(RESET_X_BENCH),)

sim-case-scan_shift_%: sim-case-base-scan_shift
	@mkdir -p $(SIM_DIR)/cases/scan_shift_$*
	$(SIM_PYTHON) tests/cases/scan_shift_$*.py $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_SCAN_CHAINS) \
	  $(TOP_SCAN_CHAINS) $(SIM_DIR)/cases/scan_shift_$*
	$(SIM_PYTHON) scripts/scan_shift_chains.py rnc_top $(SIM_DIR)/cases/scan_shift_$*/rnc_partition_chains.tsv \
	  $(SIM_DIR)/cases/scan_shift_$*/rnc_top_chains.tsv --flops $(SIM_DIR)/cases/scan_shift_$*/scan_shift_flops.svh \
	  > $(SIM_DIR)/cases/scan_shift_$*/chains.args
	$(call sim_run,$(SIM_DIR)/cases/scan_shift_$*,$(SIM_NETLIST_RUN),scan_shift_tb,\
	  $(SIM_TOP_FILES) $(SIM_DIR)/cases/scan_shift_$*/rnc_partition.v $(SIM_DIR)/cases/scan_shift_$*/rnc_top.v \
	  $(SCAN_SHIFT_BENCH),-f $(SIM_DIR)/cases/scan_shift_$*/chains.args +incdir+$(SIM_DIR)/cases/scan_shift_$*)
	$(call sim_case_check,scan_shift_$*,base_scan_shift)

sim-case-reset_x_%: sim-case-base-reset_x
	@mkdir -p $(SIM_DIR)/cases/reset_x_$*
	$(SIM_PYTHON) tests/cases/reset_x_$*.py $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(SIM_DIR)/cases/reset_x_$*
	$(call sim_run,$(SIM_DIR)/cases/reset_x_$*,$(SIM_NETLIST_RUN),reset_x_tb,\
	  $(SIM_TOP_FILES) $(SIM_DIR)/cases/reset_x_$*/rnc_partition.v $(SIM_DIR)/cases/reset_x_$*/rnc_top.v \
	  $(RESET_X_BENCH),)
	$(call sim_case_check,reset_x_$*,base_reset_x)

# $(call sim_case_check,CASE,BASE)
define sim_case_check
@grep -q '^BENCH \(PASS\|FAIL\)' $(SIM_DIR)/cases/$(2)/run.log || { echo "the good inputs gave no verdict"; exit 1; }
@grep '^BENCH FAIL' $(SIM_DIR)/cases/$(2)/run.log | cut -d: -f1 | LC_ALL=C sort -u > $(SIM_DIR)/cases/$(1)/base_fails
@grep '^BENCH FAIL' $(SIM_DIR)/cases/$(1)/run.log | cut -d: -f1 | LC_ALL=C sort -u > $(SIM_DIR)/cases/$(1)/fails
@LC_ALL=C comm -23 $(SIM_DIR)/cases/$(1)/fails $(SIM_DIR)/cases/$(1)/base_fails > $(SIM_DIR)/cases/$(1)/new_fails
@LC_ALL=C sort -u tests/cases/$(1).expected | diff - $(SIM_DIR)/cases/$(1)/new_fails \
  && test "$$(cat $(SIM_DIR)/cases/$(1)/status)" != 0 && echo "$(1): fails as expected"
endef
