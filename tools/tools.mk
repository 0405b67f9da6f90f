# THREADS
# Every tool runs on 8 threads at most, pinned by taskset to cores 7 to 14,
# so that runs beside other engineers' keep to their share of the machine.
THREADS := 8
CPUS ?= 7-14
PIN := taskset -c $(CPUS)

# KIT
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef

# SYNTHESIS
# Input pads are barred so that no pad stands in for a buffer.
SYNTH_DONT_USE := sg13g2_IOPad*
SYNTH_SCRIPT := tools/synth.tcl
synthesis = DESIGN_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) THREADS=$(THREADS) \
  SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_RTL="$(abspath $(RTL))" \
  $(PIN) gatesyn $(SYNTH_SCRIPT)

# LAYOUT
# Arguments: script, stage to check, and a build folder and constraints in
# place of the run's own.
layout = FLOW_BUILD=$(abspath $(or $(3),$(OUT))) FLOW_SDC="$(abspath $(or $(4),$(SDC)))" FLOW_THREADS=$(THREADS) \
  FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_CHECK_STAGE=$(2) FLOW_CHECKS=$(FLOW_CHECKS) \
  $(PIN) laypnr -exit $(1)

# EQUIVALENCE
# The proof runs in the real folder, not through the build link, with its
# inputs one folder below. Both test inputs are held low, which selects the
# functional data at the scan-out muxes and at every scan flop. The signal
# pads are replaced by their function first (tools/eq_pads.py), so that the
# held ports reach the core. Where the reference holds x (an undriven net, a
# read past an array's end), the netlist may take any value there, and the
# findings that call for it are printed.
EQ_BUDGET_S := 1200
EQ_CONSTANTS := {scan_en: 0, test_mode: 0}
EQ_CLOCKS := [core_clk, rx_clk, spi_sclk]
EQ_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
empty :=
space := $(empty) $(empty)

define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(PIN) gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(abspath $(RTL)) > $(1)/ref.log 2>&1
	python3 tools/eq_pads.py $(1)/in/ref.v $(1)/in/netlist.v $(1)/in/stages/*.v
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	  echo "equivalence: x is free in the reference, for"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; \
	  echo dont_care > $(1)/golden_x; else echo free > $(1)/golden_x; fi
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$(cat $(1)/golden_x)" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: $(EQ_CLOCKS)" \
	  "constants: $(EQ_CONSTANTS)" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  > $(1)/job.yaml
	cd $(1) && $(PIN) eqcheck --config job.yaml > proof.log 2>&1; status=$$?; \
	  tail -5 proof.log; test $$status -eq 0
endef
