# How the project calls its tools; the Makefile includes this file

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

include tools/layout.mk

# Synthesis of one level: $(SYNTH) LEVEL writes build/LEVEL/synth.v, synth.sdc and stages/
SYNTH ?= $(GATESYN) tools/synth.tcl

SYNTH_COMMON = tools/synth.tcl $(wildcard rtl/common/*.sv) constraints/derates.sdc constraints/design_rules.sdc
SYNTH_PARTITION = $(SYNTH_COMMON) $(wildcard rtl/partition/*.sv) $(wildcard constraints/rnc_partition.*.sdc)
SYNTH_TOP = $(SYNTH_PARTITION) $(wildcard rtl/top/*.sv) $(wildcard constraints/rnc_top.*.sdc) views/abus_phy_slow.lib

# Synthesis reruns when the content of its inputs changes, not their dates
define synth_checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

build/rnc_partition/synth.md5: $(SYNTH_PARTITION) FORCE
	$(synth_checksum)
build/rnc_top/synth.md5: $(SYNTH_TOP) build/rnc_partition/rnc_partition_slow.lib FORCE
	$(synth_checksum)

build/rnc_partition/synth.v: build/rnc_partition/synth.md5
	$(SYNTH) rnc_partition > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

build/rnc_top/synth.v: build/rnc_top/synth.md5
	$(SYNTH) rnc_top > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

.PHONY: synth_partition synth_top
synth_partition: build/rnc_partition/synth.v
synth_top: build/rnc_top/synth.v

# Equivalence of a level's synthesized netlist with its RTL, guided by the stages of synthesis.
# eqcheck refuses paths through links and inputs in its own folder, so the job runs in the real
# build folder with its inputs one level below. Both clocks of the top are listed, which needs
# control_rule off. The partition needs it too, because a register that resets to 1 sits inverted
# on a flop with a clear and so has no partner of the same sense in the RTL.
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS_rnc_partition = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBS_rnc_top = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(abspath views/abus_phy_slow.lib)
EQUIV_CLOCKS_rnc_partition = 'core_clk'
EQUIV_CLOCKS_rnc_top = 'core_clk', 'apb_clk'

comma := ,
empty :=
space := $(empty) $(empty)

build/%/equiv/verdict.txt: build/%/synth.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r build/$*/synth.v build/$*/reference.v build/$*/reference.v.boxes build/$*/stages $(@D)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS_$*),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$*)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep Verdict run.log | tail -1; test $$status -eq 0; }
	grep Verdict $(@D)/run.log | tail -1 > $@

.PHONY: equiv_partition equiv_top
equiv_partition: build/rnc_partition/equiv/verdict.txt
equiv_top: build/rnc_top/equiv/verdict.txt

# The testbench in the four-state simulator, one run; the sign-off runs it in Verilator
KIT_SRAM_MODELS = $(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/, RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)
KIT_CELL_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_PACKAGES = tb/abus_phy_pkg.sv model/rnc_model_pkg.sv
FOUR_STATE_RUN ?= +test=irq
FOUR_STATE_SEED ?= 1

.PHONY: sim-four-state
sim-four-state:
	@mkdir -p build/four_state
	printf '%s\n' -DFUNCTIONAL $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(BENCH_PACKAGES) views/abus_phy.sv \
	  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	  tb/rnc_tb.sv > build/four_state/files.f
	$(POPPY) sim -f build/four_state/files.f --top rnc_tb --seed $(FOUR_STATE_SEED) \
	  $(FOUR_STATE_RUN) +period_ns=8 > build/four_state/run.log 2>&1; status=$$?; \
	  tail -5 build/four_state/run.log; test $$status -eq 0 && grep -q '^BENCH PASS' build/four_state/run.log \
	  && ! grep -q 'BENCH FAIL' build/four_state/run.log

# Equivalence of a level's final netlist with its RTL. The scan outputs carry the chains in the
# netlist and are tied low in the RTL, so they leave both sides, and the partitions' scan inputs,
# which the top's chains drive, are tied low in the netlist's copy as in the RTL; scan_en is held
# at 0. The rule
# checks what the flow last wrote and never starts the flow itself.
REF_SOURCES_rnc_partition = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv))
REF_SOURCES_rnc_top = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*.sv) $(wildcard rtl/top/*.sv))
REF_OPTIONS_rnc_top = --blackbox rnc_partition
SCAN_OPTIONS_rnc_top = --tie-block-input rnc_partition.scan_in

build/%/equiv_final/verdict.txt: FORCE
	test -s build/$*/final.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS_$*)) $(REF_OPTIONS_$*) --remove-port scan_out \
	  -o $(@D)/in/reference.v $(REF_SOURCES_$*) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	python3 scripts/netlist_without_scan.py build/$*/final.v $* $(@D)/in/final.v --port scan_out $(SCAN_OPTIONS_$*)
	cp -r build/$*/stages $(@D)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS_$*),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$*)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep Verdict run.log | tail -1; test $$status -eq 0; }
	grep Verdict $(@D)/run.log | tail -1 > $@

.PHONY: equiv_final_partition equiv_final_top
equiv_final_partition: build/rnc_partition/equiv_final/verdict.txt
equiv_final_top: build/rnc_top/equiv_final/verdict.txt
