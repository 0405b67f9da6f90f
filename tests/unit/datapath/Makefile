ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/datapath
BUILD ?= $(ROOT)/build/unit_datapath
CASES ?= $(ROOT)/tests/cases/datapath
JOBS ?= 2
SEED ?= 1

TOOLS_MK ?= $(ROOT)/tools/tools.mk
-include $(TOOLS_MK)

# SOURCES
# The clock gate wrapper runs on the kit's cell model, read in place.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE := $(KIT_MODELS)/sg13g2_udp.v -v $(KIT_MODELS)/sg13g2_stdcell.v $(ROOT)/rtl/rsd_clock_gate.sv
PACKAGE := $(ROOT)/rtl/rsd_gf_pkg.sv
SOURCES_syndrome := $(PACKAGE) $(GATE) $(ROOT)/rtl/rsd_syndrome.sv
SOURCES_chien := $(PACKAGE) $(GATE) $(ROOT)/rtl/rsd_chien_word.sv $(ROOT)/rtl/rsd_chien.sv
SOURCES_correct := $(SOURCES_chien) $(ROOT)/rtl/rsd_correct.sv
BENCHES := syndrome chien correct

.PHONY: all cases lint verilator sim
all: lint verilator

cases:
	python3 $(HERE)/gen_cases.py --out $(CASES)

# LINT
# kit_models.vlt, SPECIFYIGN and the timescale keep the cell models out of
# the findings.
LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN --timescale 1ns/1ps $(HERE)/kit_models.vlt

lint:
	$(LINT) --top-module rsd_syndrome $(SOURCES_syndrome)
	$(LINT) --top-module rsd_chien $(SOURCES_chien)
	$(LINT) --top-module rsd_correct $(ROOT)/rtl/rsd_correct.sv

# VERILATOR
verilator: $(addprefix verilator-,$(BENCHES))

verilator-%:
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-SPECIFYIGN --top-module tb_rsd_$* \
	  -Mdir $(BUILD)/verilator_$* $(HERE)/kit_models.vlt $(SOURCES_$*) $(HERE)/tb_rsd_$*.sv
	$(BUILD)/verilator_$*/Vtb_rsd_$* +cases=$(CASES) +verilator+seed+$(SEED)

# SIMULATOR
# tools/tools.mk defines simulate(top, sources, plusargs) for the team simulator.
sim: $(addprefix sim-,$(BENCHES))

sim-%:
	$(if $(simulate),,$(error tools/tools.mk does not define simulate))
	mkdir -p $(BUILD)/sim_$*
	cd $(BUILD)/sim_$* && $(call simulate,tb_rsd_$*,$(SOURCES_$*) $(HERE)/tb_rsd_$*.sv,+cases=$(CASES))
