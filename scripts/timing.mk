# Flat timing across the hierarchy

PNR ?= $(error PNR is not set: include tools/layout.mk)
PYTHON ?= python3

# Inputs, by default from the sign-off runs of both levels
SIGNOFF_DIR ?= build/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/rnc_top/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_DIR)/rnc_partition/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_DIR)/rnc_top/parasitics
FLAT_PARTITION_PARASITICS ?= $(SIGNOFF_DIR)/rnc_partition/parasitics
FLAT_PHY_VIEWS ?= views
FLAT_SDC_DIR ?= constraints

# FLAT_PARASITICS=none and FLAT_CLOCKS=ideal time netlists before extraction or before the clock
# tree. The summaries then say so, and the check fails them unless FLAT_CHECK_FLAGS has
# --allow-estimate.
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_CHECK_FLAGS ?=
PORT_CLOCK_LIMIT_PS ?= 500

FLAT_DIR ?= build/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/summary.txt))
FLAT_SDC_FILES = $(wildcard $(FLAT_SDC_DIR)/rnc_top.*.sdc) $(FLAT_SDC_DIR)/derates.sdc $(FLAT_SDC_DIR)/design_rules.sdc
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/port_clocks_report.tcl

.PHONY: flat-timing check-flat-timing check-port-clocks check-timing-cases FORCE
flat-timing: $(FLAT_SUMMARIES)

# The sign-off names each SPEF after its corner's libraries
FLAT_SPEF_slow ?= slow_1p08V_125C
FLAT_SPEF_fast ?= fast_1p32V_m40C
flat_spef = $(if $(filter spef,$(FLAT_PARASITICS)),$(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_$(1)).spef $(FLAT_PARTITION_PARASITICS)/$(FLAT_SPEF_$(1)).spef)

# One session per mode and corner
# Each run keeps the names of its inputs in a file that changes only when they do, so that a
# run on other inputs is never taken for this one. The old summary goes first, so that a
# session that fails never leaves one behind.
define flat_run
$(FLAT_DIR)/$(1)_$(2)/inputs.txt: FORCE
	@mkdir -p $$(@D)
	@echo "$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(call flat_spef,$(2)) clocks $(FLAT_CLOCKS)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLAT_DIR)/$(1)_$(2)/summary.txt: $(FLAT_DIR)/$(1)_$(2)/inputs.txt $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
  $(call flat_spef,$(2)) $(FLAT_PHY_VIEWS)/abus_phy_$(2).lib $(FLAT_SDC_FILES) $(FLAT_SCRIPTS)
	@mkdir -p $$(@D)
	@rm -f $$@
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(word 1,$(call flat_spef,$(2))) FLAT_PARTITION_SPEF=$(word 2,$(call flat_spef,$(2))) \
	  FLAT_PHY_LIB=$(FLAT_PHY_VIEWS)/abus_phy_$(2).lib FLAT_SDC=$(FLAT_SDC_DIR)/rnc_top.$(1).sdc \
	  $(PNR) scripts/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 || { tail -30 $$(@D)/flat_timing.log; exit 1; }
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))
FORCE:

# Checks
check-flat-timing: $(FLAT_SUMMARIES)
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_CHECK_FLAGS) $(FLAT_SUMMARIES)

# The port clock reports come from the functional sessions.
check-port-clocks: $(FLAT_DIR)/func_slow/summary.txt $(FLAT_DIR)/func_fast/summary.txt
	$(PYTHON) scripts/check_port_clocks.py --limit-ps $(PORT_CLOCK_LIMIT_PS) \
	  $(FLAT_DIR)/func_slow/port_clocks.rpt $(FLAT_DIR)/func_fast/port_clocks.rpt

# Each check must fail on its bad input in tests/cases with exactly the expected lines
define timing_case
	$(PYTHON) $(2) > $(FLAT_DIR)/cases/$(1).log 2>&1; \
	  test $$? -eq 1 && grep '^FAIL' $(FLAT_DIR)/cases/$(1).log | diff tests/cases/$(1).expected -
endef

check-timing-cases:
	@mkdir -p $(FLAT_DIR)/cases
	$(call timing_case,flat_negative_phy,scripts/check_flat_timing.py --runs func:slow tests/cases/flat_negative_phy.summary)
	$(call timing_case,flat_missing_section,scripts/check_flat_timing.py --runs func:fast tests/cases/flat_missing_section.summary)
	$(call timing_case,flat_estimate,scripts/check_flat_timing.py --runs shift:slow tests/cases/flat_estimate.summary)
	$(call timing_case,port_clocks_spread,scripts/check_port_clocks.py --corners slow tests/cases/port_clocks_spread.rpt)
	$(call timing_case,port_clocks_unparsed,scripts/check_port_clocks.py --corners fast tests/cases/port_clocks_unparsed.rpt)
