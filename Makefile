TOP := rsd_chip
RUN ?= main
BUILD := build/flow
OUT := $(BUILD)/$(RUN)
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs

RTL := rtl/rsd_gf_pkg.sv $(filter-out rtl/rsd_gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= $(firstword $(wildcard constraints/flow.sdc) constraints/func.sdc)
SYNTH_SDC ?= $(SDC)
SDC_FILES := $(wildcard constraints/*.sdc) $(SDC)
SETTINGS := flow/settings.tcl
NETLIST := $(OUT)/1_synth/$(TOP).v
EQ_STAGE ?= 3_3_place
FLOW_CHECKS ?= fail
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk


.PHONY: check-spares check-spares-faults compare-layers check-layers-faults frame-clear check-frame-clear-faults \
  check-tm2-space check-tm2-space-faults
.PHONY: all synth floorplan global-place stitch place equivalence-proof eq-job early check-floorplan check-tx-chains check-tx-chains-faults check-flow-faults check-eq-fault ci ci-model ci-function ci-flow ci-early ci-checks ci-bench-gf ci-mutant-proofs check-mutant-proofs bench-gf signoff bus-plan clean FORCE
all: place

# INPUT STAMPS
# Each stage's stamp holds a digest of what it reads: files, its own sections
# of the settings and its command line. The stamp's date moves only when
# that digest changes.
stamp = scripts/stamp.py $(STAMPS)/$(1).stamp --settings $(SETTINGS) --sections=$(2) \
  --files $(3) --text '$(4)'
synthesis_command = $(value synthesis) $(SLOW_LIBS) $(TECH_LEF) $(SYNTH_DONT_USE) $(THREADS)
layout_command = $(value layout) $(THREADS)

$(STAMPS)/synth.stamp: FORCE
	@$(call stamp,synth,,$(RTL) $(SYNTH_SDC) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT),$(synthesis_command))

$(STAMPS)/2_1_floorplan.stamp: FORCE | $(NETLIST)
	@$(call stamp,2_1_floorplan,KIT$(comma)FLOORPLAN$(comma)PADS$(comma)MACROS,$(NETLIST) $(SDC_FILES) flow/load.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl,$(layout_command))

$(STAMPS)/2_2_scan.stamp: FORCE | $(OUT)/2_1_floorplan.odb
	@$(call stamp,2_2_scan,KIT$(comma)FLOORPLAN$(comma)SCAN,$(OUT)/2_1_floorplan.def $(SDC_FILES) flow/load.tcl flow/scan_swap.tcl,$(layout_command))

$(STAMPS)/2_3_pdn.stamp: FORCE | $(OUT)/2_2_scan.odb
	@$(call stamp,2_3_pdn,KIT$(comma)PADS$(comma)GRID,$(OUT)/2_2_scan.def $(SDC_FILES) flow/load.tcl flow/pdn.tcl,$(layout_command))

$(STAMPS)/3_1_gpl.stamp: FORCE | $(OUT)/2_3_pdn.odb
	@$(call stamp,3_1_gpl,'KIT$(comma)MACROS$(comma)PAD REGISTERS$(comma)SPARES$(comma)PLACE',$(OUT)/2_3_pdn.def $(SDC_FILES) flow/load.tcl flow/global_place.tcl flow/pad_registers.tcl flow/spares.tcl,$(layout_command))

$(STAMPS)/3_2_stitch.stamp: FORCE | $(OUT)/3_1_gpl.odb
	@$(call stamp,3_2_stitch,KIT$(comma)SCAN,$(OUT)/3_1_gpl.def $(SDC_FILES) flow/load.tcl flow/scan_stitch.tcl,$(layout_command))

$(STAMPS)/3_3_place.stamp: FORCE | $(OUT)/3_2_stitch.odb
	@$(call stamp,3_3_place,KIT$(comma)SCAN$(comma)PLACE,$(OUT)/3_2_stitch.def $(SDC_FILES) flow/load.tcl flow/detail_place.tcl flow/scan_enable_tree.tcl,$(layout_command))

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.stamp
	@mkdir -p $(OUT)/1_synth $(LOGS)
	@echo "synthesis: $(TOP)"
	@$(call synthesis,$(OUT)/1_synth) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -h "cells, .* registers" $(LOGS)/1_synth.log || true

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own
# database, DEF and netlist.
define layout_stage
$(OUT)/$(1).odb: $(STAMPS)/$(1).stamp
	@mkdir -p $(LOGS)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	  $$(call layout,flow/$(2).tcl) > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1); \
	  echo "$(1) $$$$(( $$$$(date +%s) - start ))" >> $(LOGS)/times.txt
endef
$(eval $(call layout_stage,2_1_floorplan,floorplan))
$(eval $(call layout_stage,2_2_scan,scan_swap))
$(eval $(call layout_stage,2_3_pdn,pdn))
$(eval $(call layout_stage,3_1_gpl,global_place))
$(eval $(call layout_stage,3_2_stitch,scan_stitch))
$(eval $(call layout_stage,3_3_place,detail_place))

floorplan: $(OUT)/2_3_pdn.odb
global-place: $(OUT)/3_1_gpl.odb
stitch: $(OUT)/3_2_stitch.checks
place: $(OUT)/3_3_place.report

# CHECKS AND REPORTS
$(OUT)/3_2_stitch.checks: $(OUT)/3_2_stitch.odb flow/checks.tcl
	@echo "checks: 3_2_stitch"
	@$(call layout,flow/checks.tcl,3_2_stitch) > $(LOGS)/3_2_stitch.checks.log 2>&1; status=$$?; \
	  grep -h "CHECK FAILED\|Error" $(LOGS)/3_2_stitch.checks.log; exit $$status
	@touch $@

$(OUT)/3_3_place.report: $(OUT)/3_3_place.odb $(OUT)/3_2_stitch.checks flow/report.tcl
	@echo "report: 3_3_place"
	@$(call layout,flow/report.tcl,3_3_place) > $(LOGS)/3_3_place.report.log 2>&1 || (tail -20 $(LOGS)/3_3_place.report.log; exit 1)
	@cat $(OUT)/3_3_place.metrics
	@touch $@

check-floorplan: $(OUT)/3_3_place.odb
	python3 scripts/check_floorplan.py --def $(OUT)/3_3_place.def --settings $(SETTINGS) \
	  --chains $(OUT)/scan_chains.tsv --report $(OUT)/3_3_place.floorplan.rpt

# TX PATHS
# The final netlist against the chains that the ECO stage recorded. Each bad
# input must fail the check with a FAIL line for the port that it alters.
TX_CHAINS_NETLIST ?= build/backend/$(RUN)/6_final.v
TX_CHAINS_FILE ?= build/backend/$(RUN)/tx_chains.tsv
TX_FAULTS := build/checks/tx_chain_faults

check-tx-chains:
	@echo "check-tx-chains: $(TX_CHAINS_NETLIST) against $(TX_CHAINS_FILE)"
	@python3 scripts/check_tx_chains.py --netlist $(TX_CHAINS_NETLIST) --chains $(TX_CHAINS_FILE)

check-tx-chains-faults: check-tx-chains
	@rm -rf $(TX_FAULTS) && mkdir -p $(TX_FAULTS)
	@python3 tests/cases/tx_chain_faults.py --netlist $(TX_CHAINS_NETLIST) --chains $(TX_CHAINS_FILE) --out $(TX_FAULTS)
	@failed=0; \
	for input in cut.v moved.tsv; do \
	  name=$${input%.*}; port=$$(cat $(TX_FAULTS)/$$name.port); \
	  case $$input in \
	    *.v) files="TX_CHAINS_NETLIST=$(TX_FAULTS)/$$input TX_CHAINS_FILE=$(TX_CHAINS_FILE)" ;; \
	    *.tsv) files="TX_CHAINS_NETLIST=$(TX_CHAINS_NETLIST) TX_CHAINS_FILE=$(TX_FAULTS)/$$input" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory check-tx-chains $$files > $(TX_FAULTS)/$$name.log 2>&1; then \
	    echo "$$input: MISSED, the check passed"; failed=1; \
	  elif awk -v line="FAIL $$port:" 'index($$0, line) == 1 {print; found = 1} END {exit !found}' $(TX_FAULTS)/$$name.log; then \
	    echo "$$input: caught ($$port)"; \
	  else cat $(TX_FAULTS)/$$name.log; echo "$$input: failed without a FAIL line for $$port"; failed=1; fi; \
	done; \
	exit $$failed

# EQUIVALENCE
# The last netlist of the flow, scan chains stitched, against the RTL.
equivalence-proof: $(OUT)/$(EQ_STAGE).odb
	@echo "equivalence: $(EQ_STAGE)"
	$(call equivalence,$(realpath $(OUT))/eq_$(EQ_STAGE),$(OUT)/$(EQ_STAGE).v,$(OUT)/1_synth/stages)

# The same proof on a netlist that tests/cases/eq_*.v.sed damages must find
# the difference.
EQ_FAULT := tests/cases/eq_scan_select_tied.v.sed
check-eq-fault: $(OUT)/3_2_stitch.odb
	@mkdir -p $(FAULTS)/eq
	@sed -f $(EQ_FAULT) $(OUT)/3_2_stitch.v > $(FAULTS)/eq/netlist.v
	@if $(MAKE) --no-print-directory eq-job EQ_NETLIST=$(FAULTS)/eq/netlist.v EQ_DIR=$(realpath $(OUT))/eq_fault > /dev/null 2>&1; then \
	  echo "$(notdir $(EQ_FAULT)): MISSED, the proof passed"; exit 1; \
	elif grep -q "$$(sed -n 's/^# expect: //p' $(EQ_FAULT))" $(OUT)/eq_fault/proof.log; then \
	  echo "$(notdir $(EQ_FAULT)): caught (NOT-EQUIVALENT)"; \
	else echo "$(notdir $(EQ_FAULT)): failed without a difference"; exit 1; fi

eq-job:
	$(call equivalence,$(EQ_DIR),$(EQ_NETLIST),$(OUT)/1_synth/stages)

# SIGN-OFF, EARLY
early: $(OUT)/3_3_place.odb
	@test -f $(SIGNOFF_CONFIG) || (echo "early: $(SIGNOFF_CONFIG) is missing"; exit 1)
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(OUT)/3_3_place.def --out $(OUT)/signoff_early

# CI
# Synthesis to global placement and stitching with their checks, then the
# proof of the stitched netlist, the floorplan targets and the checks on bad
# inputs.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory stitch FLOW_CHECKS=fail && \
	$(MAKE) --no-print-directory equivalence-proof EQ_STAGE=3_2_stitch && \
	python3 scripts/check_floorplan.py --def $(OUT)/3_2_stitch.def --settings $(SETTINGS) \
	  --chains $(OUT)/scan_chains.tsv --report $(OUT)/3_2_stitch.floorplan.rpt --global && \
	$(MAKE) --no-print-directory check-flow-faults && \
	$(MAKE) --no-print-directory check-eq-fault && \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

# CHECKS ON BAD INPUTS
# Each case in tests/cases names, on its first line, the failure that it
# must give. flow_*.sdc replace the constraints, flow_*.tcl damage a copy of
# the stitched database, and floorplan_*.sed change a copy of its DEF or of
# the chain table. A case that passes its check fails this target.
FAULTS := $(OUT)/faults
check-flow-faults: $(OUT)/3_2_stitch.odb
	@failed=0; \
	for input in tests/cases/flow_*.sdc tests/cases/flow_*.tcl; do \
	  name=$$(basename $$input); dir=$(FAULTS)/$$name; sdc=$(SDC); \
	  rm -rf $$dir; mkdir -p $$dir; cp $(OUT)/3_2_stitch.odb $$dir/; \
	  expect=$$(sed -n 's/^# expect: //p' $$input); \
	  case $$input in \
	    *.sdc) sdc=$$input ;; \
	    *.tcl) $(call layout,$$input,,$$dir) > $$dir/damage.log 2>&1 || { echo "$$name: damage failed"; failed=1; continue; } ;; \
	  esac; \
	  if $(call layout,flow/checks.tcl,3_2_stitch,$$dir,$$sdc) > $$dir/checks.log 2>&1; then \
	    echo "$$name: MISSED, the checks passed"; failed=1; \
	  elif grep -q "$$expect" $$dir/checks.log; then echo "$$name: caught ($$expect)"; \
	  else echo "$$name: failed without '$$expect'"; failed=1; fi; \
	done; \
	for input in tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$input); dir=$(FAULTS)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  expect=$$(sed -n 's/^# expect: //p' $$input); \
	  cp $(OUT)/3_2_stitch.def $(OUT)/scan_chains.tsv $$dir/; \
	  case $$input in \
	    *.def.sed) sed -f $$input $(OUT)/3_2_stitch.def > $$dir/3_2_stitch.def ;; \
	    *.chains.sed) sed -f $$input $(OUT)/scan_chains.tsv > $$dir/scan_chains.tsv ;; \
	  esac; \
	  if python3 scripts/check_floorplan.py --def $$dir/3_2_stitch.def --settings $(SETTINGS) \
	      --chains $$dir/scan_chains.tsv --global > $$dir/check.log 2>&1; then \
	    echo "$$name: MISSED, the check passed"; failed=1; \
	  elif grep -q "$$expect" $$dir/check.log; then echo "$$name: caught ($$expect)"; \
	  else echo "$$name: failed without '$$expect'"; failed=1; fi; \
	done; \
	exit $$failed

# WHOLE CI
# The README's test command. The function checks and the flow run side by
# side, each lane on cores of its own, and each step runs even when an
# earlier one fails. Every step's log is printed when its lane ends, and the
# last line counts the steps.
CI_FUNCTION_STEPS := ci-model ci-function ci-bench-gf
CI_FLOW_STEPS := ci-flow ci-early ci-checks ci-mutant-proofs
CI_FUNCTION_CPUS := 0-6
CI_LOGS := build/ci
SIGNOFF_OUT := build/signoff

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { cpus=$$1; shift; for step in "$$@"; do \
	    start=$$(date +%s); \
	    if taskset -c $$cpus $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; \
	    else result=FAILED; fi; \
	    echo "ci step $$step: $$result in $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$$step.result; \
	  done; }; \
	lane $(CI_FUNCTION_CPUS) $(CI_FUNCTION_STEPS) & \
	lane $(CPUS) $(CI_FLOW_STEPS) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS); do \
	  echo "== $$step"; cat $(CI_LOGS)/$$step.log; \
	  if [ ! -f $(CI_LOGS)/$$step.result ]; then echo "ci step $$step: FAILED, it left no result"; failed=$$((failed + 1)); \
	  elif grep -q ": passed in" $(CI_LOGS)/$$step.result; then passed=$$((passed + 1)); cat $(CI_LOGS)/$$step.result; \
	  else failed=$$((failed + 1)); cat $(CI_LOGS)/$$step.result; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

ci-early: $(OUT)/3_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_2_stitch.def --out $(SIGNOFF_OUT)/ci_early

ci-checks: $(OUT)/3_2_stitch.odb
	$(MAKE) --no-print-directory check-reset-x-rtl check-scan check-scan-faults CHECK_STAGE=3_2_stitch
	$(MAKE) --no-print-directory check-spares check-spares-faults SPARES_DEF=$(OUT)/3_2_stitch.def \
	  SPARES_REPORT=build/reports/spares_3_2_stitch.txt
	$(MAKE) --no-print-directory check-tm2-space-faults

# BENCH AT BOTH MULTIPLIER COUNTS
# Sign-off runs the bench at the default GF_MULTS only; the workload run at
# 16 and at 32 prints the solve figure for each. Both builds run side by
# side without C++ optimization, which builds in a fifth of the time and
# runs the workload in seconds.
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
BENCH_GF_COUNTS := 16 32
BENCH_CXX_FLAGS := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

ci-bench-gf: bench-gf

BENCH_GF_RUNS := $(foreach count,$(BENCH_GF_COUNTS),bench-gf-$(count))
.PHONY: $(BENCH_GF_RUNS)
bench-gf:
	@$(MAKE) --no-print-directory -j $(words $(BENCH_GF_RUNS)) $(BENCH_GF_RUNS)
	@for count in $(BENCH_GF_COUNTS); do \
	  figure=$$(grep '^FIGURE solve_cycles' build/bench_gf/$$count/workload.log) \
	    || { echo "GF_MULTS=$$count: the workload run printed no solve figure"; exit 1; }; \
	  echo "GF_MULTS=$$count: $$figure"; \
	done

$(BENCH_GF_RUNS): bench-gf-%:
	@dir=build/bench_gf/$*; rm -rf $$dir; mkdir -p $$dir; \
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DRSD_GF_MULTS=$* --top-module rsd_tb -Mdir $$dir/obj -MAKEFLAGS "$(BENCH_CXX_FLAGS)" \
	  $(foreach model,$(KIT_MODELS),-v $(model)) $(BENCH_FILES) > $$dir/build.log 2>&1 \
	  || { tail -20 $$dir/build.log; exit 1; }; \
	$$dir/obj/Vrsd_tb +test=workload +period_ns=7.299 > $$dir/workload.log 2>&1 \
	  || { tail -20 $$dir/workload.log; exit 1; }; \
	grep -q "^BENCH PASS" $$dir/workload.log && ! grep -q "BENCH FAIL" $$dir/workload.log \
	  || { tail -20 $$dir/workload.log; exit 1; }

# MUTANT PROOFS
# The project's own proofs that sign-off's two surviving mutants change no
# output, with a bad input for each harness (tests/formal/README.rst).
check-mutant-proofs:
	tests/formal/run_all.sh build/formal 6

# CI leaves out the lemmas of the search proof of mutant 107, which take
# PDR 17 to 32 minutes; its second part, which assumes them, runs.
ci-mutant-proofs:
	tests/formal/run_all.sh build/formal 6 mutant107_chien_lemmas

# FULL SIGN-OFF
# From a clean checkout: the flow and the back end to the sealed and filled
# GDS, then the sign-off and the project's own checks on the final netlist
# and layout. Every part runs, and the target fails if any of them failed.
# A release run records its figures with SIGNOFF_FLAGS=--record.
FINAL_NETLIST = $(abspath build/backend/$(RUN)/6_final.v)
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory place backend || exit 1
	@status=0; \
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(MAKE) --no-print-directory check-scan check-reset-x CHECK_STAGE=6_final CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan bench-gf || status=1; \
	$(MAKE) --no-print-directory check-tx-chains check-spares check-layers-faults || status=1; \
	$(MAKE) --no-print-directory check-tm2-space check-tm2-space-faults || status=1; \
	$(MAKE) --no-print-directory bus-plan frame-clear check-frame-clear-faults handoff hold-buffers || status=1; \
	echo "signoff: $$(test $$status -eq 0 && echo passed || echo FAILED)"; \
	exit $$status

# BUS PLAN
# The bus table at the slow and fast corners, from the routed DEF and the
# extraction of a sign-off run. The run's report must name this DEF with the
# same digest, so that its SPEF belongs to the layout.
BUS_PLAN_RUN ?= $(SIGNOFF_OUT)/$(TOP)
BUS_PLAN_DEF := build/backend/$(RUN)/6_final.def
BUS_PLAN := build/reports/bus_plan.txt

bus-plan:
	@mkdir -p $(dir $(BUS_PLAN))
	@rm -f $(BUS_PLAN) $(BUS_PLAN).part
	@test -f $(BUS_PLAN_DEF) || { echo "bus-plan: $(BUS_PLAN_DEF) is missing"; exit 1; }
	@test -f $(BUS_PLAN_RUN)/report.json || { echo "bus-plan: $(BUS_PLAN_RUN)/report.json is missing"; exit 1; }
	@python3 -c "import hashlib, json, sys; \
	  inputs = json.load(open(sys.argv[1])).get('inputs', {}); \
	  digest = hashlib.sha256(open(sys.argv[2], 'rb').read()).hexdigest(); \
	  sys.exit(0 if inputs.get(sys.argv[2]) == digest else 'bus-plan: ' + sys.argv[1] + ' was not run on ' + sys.argv[2])" \
	  $(BUS_PLAN_RUN)/report.json $(BUS_PLAN_DEF)
	@for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  role=$${corner%%:*}; spef=$$(find $(BUS_PLAN_RUN) -name "$${corner#*:}.spef"); \
	  if [ -z "$$spef" ] || [ $$(echo "$$spef" | wc -l) -ne 1 ]; then \
	    echo "bus-plan: no single $${corner#*:}.spef under $(BUS_PLAN_RUN)"; exit 1; fi; \
	  echo "bus plan: $$role on $$spef"; \
	  BUS_CORNER=$$role BUS_DEF=$(BUS_PLAN_DEF) BUS_SPEF=$$spef \
	    $(PIN) openroad -no_splash -threads $(THREADS) -exit scripts/bus_plan.tcl > $(BUS_PLAN:.txt=.$$role.log) 2>&1 \
	    || { grep -h "Error" $(BUS_PLAN:.txt=.$$role.log); exit 1; }; \
	  grep -E '^corner | [|] ' $(BUS_PLAN:.txt=.$$role.log) >> $(BUS_PLAN).part; echo >> $(BUS_PLAN).part; \
	done
	@mv $(BUS_PLAN).part $(BUS_PLAN)
	@cat $(BUS_PLAN)

# FRAME CLEAR
# The hold of spi_cs_n's frame clear at the SPI holding registers, through
# the frame registers' clear-to-Q arcs, which the sign-off timing does not
# follow, at the slow and fast corners. It reads the routed DEF and the
# extraction of the sign-off run on it, as the bus plan does. The bad input
# adds 2 ns of hold uncertainty to spi_sclk at the fast corner, which
# must fail.
FRAME_CLEAR_RUN ?= $(SIGNOFF_OUT)/$(TOP)
FRAME_CLEAR_DEF := build/backend/$(RUN)/6_final.def
FRAME_CLEAR := build/reports/frame_clear.txt
FRAME_CLEAR_FAULTS := build/checks/frame_clear_faults
frame-clear-call = FRAME_CORNER=$(1) FRAME_DEF=$(FRAME_CLEAR_DEF) FRAME_EXTRA=$(3) \
  FRAME_SPEF=$$(find $(FRAME_CLEAR_RUN) -name "$(2).spef" | head -1) \
  $(PIN) openroad -no_splash -threads $(THREADS) -exit scripts/frame_clear.tcl

frame-clear:
	@mkdir -p $(dir $(FRAME_CLEAR))
	@rm -f $(FRAME_CLEAR) $(FRAME_CLEAR).part
	@test -f $(FRAME_CLEAR_DEF) || { echo "frame-clear: $(FRAME_CLEAR_DEF) is missing"; exit 1; }
	@test -f $(FRAME_CLEAR_RUN)/report.json || { echo "frame-clear: $(FRAME_CLEAR_RUN)/report.json is missing"; exit 1; }
	@python3 -c "import hashlib, json, sys; \
	  inputs = json.load(open(sys.argv[1])).get('inputs', {}); \
	  digest = hashlib.sha256(open(sys.argv[2], 'rb').read()).hexdigest(); \
	  sys.exit(0 if inputs.get(sys.argv[2]) == digest else 'frame-clear: ' + sys.argv[1] + ' was not run on ' + sys.argv[2])" \
	  $(FRAME_CLEAR_RUN)/report.json $(FRAME_CLEAR_DEF)
	@for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  role=$${corner%%:*}; \
	  test $$(find $(FRAME_CLEAR_RUN) -name "$${corner#*:}.spef" | wc -l) -eq 1 \
	    || { echo "frame-clear: no single $${corner#*:}.spef under $(FRAME_CLEAR_RUN)"; exit 1; }; \
	  $(call frame-clear-call,$$role,$${corner#*:},) > $(FRAME_CLEAR:.txt=.$$role.log) 2>&1 \
	    || { grep -h "Error" $(FRAME_CLEAR:.txt=.$$role.log); exit 1; }; \
	  grep -E '^corner |^frame clear hold' $(FRAME_CLEAR:.txt=.$$role.log) >> $(FRAME_CLEAR).part; \
	done
	@mv $(FRAME_CLEAR).part $(FRAME_CLEAR)
	@cat $(FRAME_CLEAR)

check-frame-clear-faults:
	@rm -rf $(FRAME_CLEAR_FAULTS) && mkdir -p $(FRAME_CLEAR_FAULTS)
	@if $(call frame-clear-call,fast,fast_1p32V_m40C,$(abspath tests/cases/frame_clear_late_capture.tcl)) \
	    > $(FRAME_CLEAR_FAULTS)/late_capture.log 2>&1; then \
	  echo "frame_clear_late_capture: MISSED, the check passed"; exit 1; \
	elif grep -q "frame clear hold missed" $(FRAME_CLEAR_FAULTS)/late_capture.log; then \
	  grep "frame clear hold" $(FRAME_CLEAR_FAULTS)/late_capture.log; echo "frame_clear_late_capture: caught"; \
	else tail -5 $(FRAME_CLEAR_FAULTS)/late_capture.log; echo "frame_clear_late_capture: failed without a hold figure"; exit 1; fi

# SPARE CELLS
# The final layout against the table that global placement wrote when it
# fixed the spares: every planned spare present, in place and free, or used
# by the ECO where its table is given. The counts by class go to
# build/reports.
SPARES_DEF ?= build/backend/$(RUN)/6_final.def
SPARES_PLAN ?= $(OUT)/spares.tsv
SPARES_USED ?=
SPARES_REPORT ?= build/reports/spares_$(RUN).txt
SPARE_FAULTS := $(OUT)/faults/spares

check-spares:
	@mkdir -p $(dir $(SPARES_REPORT))
	@test -s $(SPARES_DEF) || { echo "check-spares: $(SPARES_DEF) is missing"; exit 1; }
	@test -s $(SPARES_PLAN) || { echo "check-spares: $(SPARES_PLAN) is missing"; exit 1; }
	@python3 scripts/check_spares.py --def $(SPARES_DEF) --settings $(SETTINGS) --plan $(SPARES_PLAN) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) --report $(SPARES_REPORT)

# Each tests/cases/spares_*.def.sed damages a copy of the DEF and must fail
# the check with the FAIL line that its first line names. The rule faults
# change the DEF and the plan together, so that only the placement rules
# can catch them, and each names its FAIL line in its .expect file.
SPARE_RULE_FAULTS := spares_rule_band spares_rule_left_out spares_rule_spacing spares_rule_reach

check-spares-faults:
	@failed=0; rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS); \
	for input in tests/cases/spares_*.def.sed; do \
	  name=$$(basename $$input .def.sed); expect=$$(sed -n 's/^# expect: //p' $$input); \
	  sed -f $$input $(SPARES_DEF) > $(SPARE_FAULTS)/$$name.def; \
	  if $(MAKE) --no-print-directory check-spares SPARES_DEF=$(SPARE_FAULTS)/$$name.def \
	      SPARES_REPORT=$(SPARE_FAULTS)/$$name.txt > $(SPARE_FAULTS)/$$name.log 2>&1; then \
	    echo "$$name: MISSED, the check passed"; failed=1; \
	  elif grep -q "^FAIL $$expect" $(SPARE_FAULTS)/$$name.log; then echo "$$name: caught ($$expect)"; \
	  else cat $(SPARE_FAULTS)/$$name.log; echo "$$name: failed without '$$expect'"; failed=1; fi; \
	done; \
	python3 tests/cases/spares_rules.py --def $(SPARES_DEF) --plan $(SPARES_PLAN) --settings $(SETTINGS) \
	  --out $(SPARE_FAULTS) || failed=1; \
	for name in $(SPARE_RULE_FAULTS); do \
	  if ! test -s $(SPARE_FAULTS)/$$name.expect; then echo "$$name: not generated"; failed=1; continue; fi; \
	  expect=$$(cat $(SPARE_FAULTS)/$$name.expect); \
	  if $(MAKE) --no-print-directory check-spares SPARES_DEF=$(SPARE_FAULTS)/$$name.def \
	      SPARES_PLAN=$(SPARE_FAULTS)/$$name.tsv SPARES_REPORT=$(SPARE_FAULTS)/$$name.txt > $(SPARE_FAULTS)/$$name.log 2>&1; then \
	    echo "$$name: MISSED, the check passed"; failed=1; \
	  elif grep -q "^FAIL $$expect" $(SPARE_FAULTS)/$$name.log; then echo "$$name: caught ($$expect)"; \
	  else cat $(SPARE_FAULTS)/$$name.log; echo "$$name: failed without '$$expect'"; failed=1; fi; \
	done; \
	exit $$failed

# LAYER COMPARISON
# For a metal-only change: the changed GDS against its base, where only
# metal and via layers may differ (make compare-layers LAYERS_BASE=...
# LAYERS_CHANGED=...). It fails when no metal or via layer differs. The bad
# input is the final GDS with one base layer changed
# (tests/cases/gds_base_change.py), which must fail on that layer.
LAYERS_BASE ?= build/backend/$(RUN)/$(TOP).gds
LAYERS_CHANGED ?= $(LAYERS_BASE)
LAYERS_REPORT ?= build/reports/layers.txt
LAYERS_FAULTS := build/checks/layers_faults
compare-layers-call = $(PIN) python3 scripts/compare_layers.py $(1) $(2) --map $(PLATFORM)/sg13g2.map --report $(3)

compare-layers:
	@mkdir -p $(dir $(LAYERS_REPORT))
	@for gds in $(LAYERS_BASE) $(LAYERS_CHANGED); do test -s $$gds || { echo "compare-layers: $$gds is missing"; exit 1; }; done
	@$(call compare-layers-call,$(LAYERS_BASE),$(LAYERS_CHANGED),$(LAYERS_REPORT))

check-layers-faults:
	@rm -rf $(LAYERS_FAULTS) && mkdir -p $(LAYERS_FAULTS)
	@python3 tests/cases/gds_base_change.py $(LAYERS_BASE) $(LAYERS_FAULTS)/changed.gds > $(LAYERS_FAULTS)/change.log
	@cat $(LAYERS_FAULTS)/change.log
	@if $(call compare-layers-call,$(LAYERS_BASE),$(LAYERS_FAULTS)/changed.gds,$(LAYERS_FAULTS)/layers.txt) \
	    > $(LAYERS_FAULTS)/compare.log 2>&1; then \
	  echo "gds_base_change: MISSED, the comparison passed"; exit 1; \
	elif grep -q "^FAIL base layer $$(sed -n 's/^layer //p' $(LAYERS_FAULTS)/change.log) " $(LAYERS_FAULTS)/compare.log; then \
	  grep "^FAIL" $(LAYERS_FAULTS)/compare.log; echo "gds_base_change: caught"; \
	else cat $(LAYERS_FAULTS)/compare.log; echo "gds_base_change: failed without naming the layer"; exit 1; fi

# TOPMETAL2 SPACE
# The kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider
# than 5.0 um, over a run of more than 50.0 um) on the sealed and filled
# GDS. The sign-off DRC runs the kit's deck with this rule, but the deck
# does not mark two wide lines side by side, so scripts/check_tm2_space.py
# measures the rule. The inputs of tests/cases/tm2_space_lines.py are its
# bad inputs: bad.gds must fail at each place that bad.expect names and at
# no other, and good.gds must pass.
TM2_GDS ?= build/backend/$(RUN)/$(TOP).gds
TM2_REPORT ?= build/reports/tm2_space.txt
TM2_FAULTS := build/checks/tm2_space_faults

check-tm2-space:
	@mkdir -p $(dir $(TM2_REPORT))
	@test -s $(TM2_GDS) || { echo "check-tm2-space: $(TM2_GDS) is missing"; exit 1; }
	@python3 scripts/check_tm2_space.py $(TM2_GDS) --report $(TM2_REPORT)

check-tm2-space-faults:
	@rm -rf $(TM2_FAULTS) && mkdir -p $(TM2_FAULTS)
	@python3 tests/cases/tm2_space_lines.py $(TM2_FAULTS)
	@failed=0; \
	if python3 scripts/check_tm2_space.py $(TM2_FAULTS)/bad.gds --report $(TM2_FAULTS)/bad.txt \
	    > $(TM2_FAULTS)/bad.log 2>&1; then \
	  echo "tm2_space_lines bad.gds: MISSED, the check passed"; failed=1; \
	elif ! grep -q "^tm2 space: FAILED" $(TM2_FAULTS)/bad.log; then \
	  cat $(TM2_FAULTS)/bad.log; echo "tm2_space_lines bad.gds: failed without a verdict"; failed=1; \
	else \
	  while read x y; do \
	    if grep -q "^FAIL TM2.bR at ($$x, $$y):" $(TM2_FAULTS)/bad.log; then \
	      echo "tm2_space_lines bad.gds ($$x, $$y): caught"; \
	    else echo "tm2_space_lines bad.gds ($$x, $$y): MISSED"; failed=1; fi; \
	  done < $(TM2_FAULTS)/bad.expect; \
	  if [ $$(grep -c "^FAIL" $(TM2_FAULTS)/bad.log) -ne $$(wc -l < $(TM2_FAULTS)/bad.expect) ]; then \
	    cat $(TM2_FAULTS)/bad.log; echo "tm2_space_lines bad.gds: markers that bad.expect does not name"; failed=1; fi; \
	fi; \
	if python3 scripts/check_tm2_space.py $(TM2_FAULTS)/good.gds --report $(TM2_FAULTS)/good.txt \
	    > $(TM2_FAULTS)/good.log 2>&1; then \
	  echo "tm2_space_lines good.gds: passed"; \
	else cat $(TM2_FAULTS)/good.log; echo "tm2_space_lines good.gds: FAILED, the check marked a legal space"; failed=1; fi; \
	exit $$failed

clean:
	rm -rf $(OUT)

FORCE:

# OTHER STAGES
# The scan and reset checks and the back end read this flow's results.
-include tools/checks.mk tools/backend.mk
