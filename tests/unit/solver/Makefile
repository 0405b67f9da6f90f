ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/solver
BUILD ?= $(ROOT)/build/unit_solver
VECTORS ?= $(BUILD)/vectors
JOBS ?= 2
SEED ?= 1
WIDTHS ?= 16 32

TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

# SOURCES
# The clock gate wrapper runs on the kit's cell model, read in place.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE := $(KIT_MODELS)/sg13g2_udp.v -v $(KIT_MODELS)/sg13g2_stdcell.v $(ROOT)/rtl/rsd_clock_gate.sv
RTL := $(ROOT)/rtl/rsd_gf_pkg.sv $(ROOT)/rtl/rsd_solver_roots.sv $(ROOT)/rtl/rsd_solver_unit.sv \
  $(ROOT)/rtl/rsd_solver_window.sv $(ROOT)/rtl/rsd_solver.sv
SOURCES := $(GATE) $(RTL) $(HERE)/rsd_solver_tb.sv

.PHONY: all vectors lint verilator sim synth
all: lint verilator

# VECTORS
# Written into the build folder from the reference model on every run.
vectors: $(VECTORS)/solver_count.hex

$(VECTORS)/solver_count.hex: $(HERE)/solver_vectors.py $(ROOT)/model/rsd_model.py $(ROOT)/model/gen_cases.py
	python3 $(HERE)/solver_vectors.py --out $(VECTORS)

# LINT
LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps $(HERE)/kit_models.vlt

lint:
	$(LINT) --top-module rsd_solver $(GATE) $(RTL)
	$(LINT) --top-module rsd_solver -GGF_MULTS=32 $(GATE) $(RTL)

# VERILATOR
verilator: $(addprefix verilator-,$(WIDTHS))

verilator-%: vectors
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-SPECIFYIGN --top-module rsd_solver_tb \
	  -GGF_MULTS=$* -GSEED=$(SEED) -Mdir $(BUILD)/verilator_$* $(HERE)/kit_models.vlt $(SOURCES)
	$(BUILD)/verilator_$*/Vrsd_solver_tb +vectors=$(VECTORS)

# SIMULATOR
# tools/tools.mk defines simulate(top, sources, plusargs) for the team simulator.
sim: $(addprefix sim-,$(WIDTHS))

sim-%: vectors
	$(if $(simulate),,$(error tools/tools.mk does not define simulate))
	mkdir -p $(BUILD)/sim_$*
	cd $(BUILD)/sim_$* && $(call simulate,rsd_solver_tb,-GGF_MULTS=$* -GSEED=$(SEED) $(SOURCES),+vectors=$(VECTORS))

# SYNTHESIS
# Cell count and timing estimate of the solver alone, at the default
# GF_MULTS, against rsd_solver.sdc.
synth: TOP := rsd_solver
synth: RTL := $(ROOT)/rtl/rsd_gf_pkg.sv $(ROOT)/rtl/rsd_clock_gate.sv $(filter-out $(ROOT)/rtl/rsd_gf_pkg.sv,$(RTL))
synth: SYNTH_SDC := $(HERE)/rsd_solver.sdc
synth: THREADS := 2
synth:
	$(if $(synthesis),,$(error tools/tools.mk does not define synthesis))
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && $(call synthesis,$(BUILD)/synth)
