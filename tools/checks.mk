# PATHS
# The top Makefile includes this file, and make -f tools/checks.mk runs it alone.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECK_RUN ?= $(or $(RUN),main)
CHECK_FLOW := $(CHECKS_ROOT)/build/flow/$(CHECK_RUN)
CHECK_STAGE ?= 3_2_stitch
CHECK_NETLIST ?= $(CHECK_FLOW)/$(CHECK_STAGE).v
SCAN_CHAINS ?= $(CHECK_FLOW)/scan_chains.tsv
SCAN_FAULT_CHAIN ?= 3

# THREADS
# Two cores, pinned. poppy compiles and simulates on both.
CHECK_CPUS ?= 5-6
CHECK_THREADS := 2

# SOURCES
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := +define+FUNCTIONAL \
  -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  -v $(CHECKS_ROOT)/views/bondpad_70x70.v
CHECK_RTL := $(CHECKS_ROOT)/rtl/rsd_gf_pkg.sv \
  $(filter-out %/rsd_gf_pkg.sv,$(sort $(wildcard $(CHECKS_ROOT)/rtl/*.sv)))
SCAN_BENCH := $(CHECKS_ROOT)/tests/scan/tb_scan_shift.sv
RESET_BENCH := $(CHECKS_ROOT)/tests/reset_x/tb_reset_x.sv
RESET_FAULT_FILE := $(CHECKS_ROOT)/rtl/rsd_tx.sv
RESET_FAULT_REGISTER := tx_valid
RESET_FAULT_INSTANCE := u_core.u_tx.tx_valid$$

# SIMULATION
# check_sim(folder, top, arguments): the run's log is folder/sim.log. A
# netlist runs from X with the kit's cell models and no specify blocks. A run
# cut by the time limit (seconds) fails.
CHECK_TIMEOUT ?= 1200
check_sim = cd $(1) && timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(2) $(CHECK_MODELS) $(3) > $(1)/sim.log 2>&1

# check_file(path): a missing input fails the check.
check_file = test -s $(1) || (echo "missing input: $(1)"; exit 1)

# expect_failure(target, variables, folder, pattern[, log]): the check must
# fail on a bad input, with the check's own message in its log (folder/log,
# sim.log unless named).
define expect_failure
	@if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tools/checks.mk $(1) $(2) > $(3).out 2>&1; then \
	  cat $(3).out; echo "$(1) passed a bad input ($(3))"; exit 1; \
	fi
	@grep -q "$(4)" $(3)/$(or $(5),sim.log) || (cat $(3).out; echo "$(1) stopped before its check ($(3))"; exit 1)
	@grep -h "^FAIL" $(3).out | head -4
	@echo "$(1) failed on the bad input, as it must ($(3))"
endef

.PHONY: checks check-faults check-scan check-scan-faults check-reset-x check-reset-x-rtl \
  check-reset-x-netlist check-reset-x-faults hold-buffers

checks: check-scan check-reset-x
check-faults: check-scan-faults check-reset-x-faults

# SCAN SHIFT
# The chain file and the netlist come from one run of the flow. The chains'
# structure is read from the netlist first, and the shift runs whatever it
# finds, so that a fault shows in both.
SCAN_OUT ?= $(CHECKS_OUT)/scan
SCAN_CELLS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
check-scan:
	@$(call check_file,$(CHECK_NETLIST))
	@$(call check_file,$(SCAN_CHAINS))
	@rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)
	@echo "check-scan: $(CHECK_NETLIST) against $(SCAN_CHAINS)"
	@python3 $(CHECKS_ROOT)/tests/scan/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) \
	  --cells $(SCAN_CELLS) --out $(SCAN_OUT)/chains.hex > $(SCAN_OUT)/chains.log 2>&1; structure=$$?; \
	  cat $(SCAN_OUT)/chains.log; \
	  test -s $(SCAN_OUT)/chains.hex || exit 1; \
	  $(call check_sim,$(SCAN_OUT),tb_scan_shift,-nospecify $(CHECK_NETLIST) $(SCAN_BENCH) \
	  +chains=$(SCAN_OUT)/chains.hex); status=$$?; \
	  grep -hi "^scan_shift\|^FAIL\|error" $(SCAN_OUT)/sim.log; \
	  grep -q "^scan_shift: PASSED" $(SCAN_OUT)/sim.log && test $$status -eq 0 && test $$structure -eq 0

# A bad input proves something only where the good one passes. The cut and
# the moved flop must show in the shift, the pad row fed from the wrong flop,
# the head flop under rst_n and the spare flop put to use in the structure.
# The shift cannot see the last two.
check-scan-faults: check-scan
	@mkdir -p $(CHECKS_OUT)/scan_faults
	@python3 $(CHECKS_ROOT)/tests/cases/scan_faults.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_FAULT_CHAIN) --out $(CHECKS_OUT)/scan_faults
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECKS_OUT)/scan_faults/cut.v \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_OUT)/scan_faults/cut,$(CHECKS_OUT)/scan_faults/cut,^FAIL chain $(SCAN_FAULT_CHAIN):)
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECK_NETLIST) \
	  SCAN_CHAINS=$(CHECKS_OUT)/scan_faults/moved.tsv SCAN_OUT=$(CHECKS_OUT)/scan_faults/moved,$(CHECKS_OUT)/scan_faults/moved,^FAIL chain $(SCAN_FAULT_CHAIN):)
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECKS_OUT)/scan_faults/pad_skip.v \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_OUT)/scan_faults/pad_skip,$(CHECKS_OUT)/scan_faults/pad_skip,^FAIL chain $(SCAN_FAULT_CHAIN) position [0-9]* (pad): .*A1 comes from,chains.log)
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECKS_OUT)/scan_faults/head_reset.v \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_OUT)/scan_faults/head_reset,$(CHECKS_OUT)/scan_faults/head_reset,^FAIL chain $(SCAN_FAULT_CHAIN) position 0 (head): .*RESET_B comes from,chains.log)
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECKS_OUT)/scan_faults/head_fanout.v \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_OUT)/scan_faults/head_fanout,$(CHECKS_OUT)/scan_faults/head_fanout,^FAIL chain $(SCAN_FAULT_CHAIN) position 0 (head): .*not the next row,chains.log)
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECKS_OUT)/scan_faults/spare_used.v \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_OUT)/scan_faults/spare_used,$(CHECKS_OUT)/scan_faults/spare_used,^FAIL spare_[^ ]* (sg13g2_dfrbpq_[0-9]*) is a plain flop that is neither,chains.log)

# RESET
check-reset-x: check-reset-x-rtl check-reset-x-netlist

RESET_OUT ?= $(CHECKS_OUT)/reset_x
RESET_RTL ?= $(CHECK_RTL)
check-reset-x-rtl:
	@rm -rf $(RESET_OUT)/rtl && mkdir -p $(RESET_OUT)/rtl
	@echo "check-reset-x-rtl: rtl/rsd_chip.sv"
	@$(call check_sim,$(RESET_OUT)/rtl,tb_reset_x,$(RESET_RTL) $(RESET_BENCH)); status=$$?; \
	  grep -hi "^reset_x\|^FAIL\|error" $(RESET_OUT)/rtl/sim.log; \
	  grep -q "^reset_x: PASSED" $(RESET_OUT)/rtl/sim.log && test $$status -eq 0

check-reset-x-netlist:
	@$(call check_file,$(CHECK_NETLIST))
	@rm -rf $(RESET_OUT)/netlist && mkdir -p $(RESET_OUT)/netlist
	@echo "check-reset-x-netlist: $(CHECK_NETLIST)"
	@$(call check_sim,$(RESET_OUT)/netlist,tb_reset_x,-nospecify $(CHECK_NETLIST) $(RESET_BENCH)); status=$$?; \
	  grep -hi "^reset_x\|^FAIL\|error" $(RESET_OUT)/netlist/sim.log; \
	  grep -q "^reset_x: PASSED" $(RESET_OUT)/netlist/sim.log && test $$status -eq 0

RESET_FAULTS := $(CHECKS_OUT)/reset_x_faults
check-reset-x-faults: check-reset-x
	@mkdir -p $(RESET_FAULTS)
	@python3 $(CHECKS_ROOT)/tests/reset_x/remove_reset.py --rtl $(RESET_FAULT_FILE) \
	  --register $(RESET_FAULT_REGISTER) --out $(RESET_FAULTS)/$(notdir $(RESET_FAULT_FILE))
	@python3 $(CHECKS_ROOT)/tests/reset_x/remove_reset.py --netlist $(CHECK_NETLIST) \
	  --register '$(RESET_FAULT_INSTANCE)' --out $(RESET_FAULTS)/netlist.v
	$(call expect_failure,check-reset-x-rtl,RESET_OUT=$(RESET_FAULTS) \
	  RESET_RTL="$(filter-out $(RESET_FAULT_FILE),$(CHECK_RTL)) $(RESET_FAULTS)/$(notdir $(RESET_FAULT_FILE))",$(RESET_FAULTS)/rtl,^FAIL first unknown)
	$(call expect_failure,check-reset-x-netlist,RESET_OUT=$(RESET_FAULTS) \
	  CHECK_NETLIST=$(RESET_FAULTS)/netlist.v,$(RESET_FAULTS)/netlist,^FAIL first unknown)

# HOLD BUFFERS
# The router's hold buffers of the final layout by class, read from its own
# database. HOLD_SPEF and HOLD_CORNER add each buffer's timing in both modes.
HOLD_REPORT := build/reports/hold_buffers.txt

hold-buffers:
	@mkdir -p $(dir $(HOLD_REPORT))
	@test -f $(BACKEND)/6_final.odb || { echo "hold-buffers: $(BACKEND)/6_final.odb is missing"; exit 1; }
	@HOLD_DESIGN=$(BACKEND)/6_final.odb HOLD_STRICT=1 $(PIN) laypnr -no_splash -threads 2 \
	  -exit scripts/hold_buffers.tcl > $(HOLD_REPORT:.txt=.log) 2>&1 \
	  || { tail -5 $(HOLD_REPORT:.txt=.log); exit 1; }
	@sed -n '/^hold buffers in/,/^of them/p' $(HOLD_REPORT:.txt=.log) > $(HOLD_REPORT)
	@cat $(HOLD_REPORT)

