r29: release 1.0, clean rebuild and whole sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c29f7c7 with an empty build folder: synthesis, placement, the back end to
the sealed and filled GDS, the whole sign-off with its figures recorded in
``runs/signoff.csv``, the scan shift and four-state reset checks on the
final netlist, the floorplan check, the bench at GF_MULTS 16 and 32, the
bus plan, the hand-off views and the hold-buffer survey. It took 89
minutes: 6 to the final database, 16 for the seal ring and fill, 62 for
the sign-off, in which DRC ended last, and 5 for the project's checks.
Then ``signoff run signoff/rsd_chip.toml
--release`` ran on the same build, with its own output folder.

The layout is that of run r28d: the final DEF is the same file, byte for
byte, as the one built from the working tree at the same flow.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 192 s
   OPEN  slack        37 of 39 items passed, 196 s
           fail output_hold/func/slow_1p08V_125C: -0.54323 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 9.288 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.19707 ns (at least 0), u_core.u_tx.tx_data[15]$_DFF_NN0_/Q to tx_data[15]; 19 of 21 endpoints miss, by 3.43 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 1381 s
           note: survivor 11 (all): rtl/rsd_regs.sv:135: u_core.u_regs.underruns[9] stuck at 0 (Yosys's $aldff, pin Q, bit 9 of 32)
           note: survivor 16 (all): rtl/rsd_clock_gate.sv:9: u_core.u_chien.g_high[0].g_coefficient.u_write_gate.clk inverted at pin CLK of u_core.u_chien.g_low[5].u_word.u_write_gate.u_cell
           note: survivor 107 (control): rtl/rsd_correct.sv:51: u_core.u_correct.ch_start is never reset
   PASS  lvs          23 of 23 items passed, 2417 s
   PASS  drc          3 of 3 items passed, 3744 s
           note: not counted: 778 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF OPEN rsd_chip (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, placement, structure, grid,
antenna, crossings, equiv, parasitics, corners, macros, coverage, bench,
clocks, exceptions, constrained, sdc, power, routing, gatesim, rtl, ir and
goals. The two open items are the transmit window's rows in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r29
   * - core setup, func, slow (ns)
     - +0.227
     - +0.183
   * - hold, func, fast (ns)
     - +0.061
     - +0.048
   * - shift hold, slow / fast (ns)
     - +0.321 / +0.061
     - +0.220 / +0.048
   * - tx output hold, slow (ns)
     - -0.574
     - -0.543
   * - tx output setup, fast (ns)
     - -0.192
     - -0.197
   * - electrical
     - 26 pins over the slew limit
     - pass
   * - hold buffers
     - 1,643
     - 418
   * - cell area (um2)
     - 983,809
     - 975,561
   * - wire length (um)
     - 3,713,830
     - 3,675,648
   * - power, workload, typical (mW)
     - 74.38
     - 74.60
   * - static IR drop
     - 0.20%
     - 0.21% (2.55 mV)
   * - DRC, LVS
     - clean
     - clean

The project's own checks, from the same log::

   scan_shift: PASSED, 8 chains, 2558 shift cycles
   reset_x: 5955 samples, 0 with unknown outputs, 0 not idle, 298 tx_clk edges
   utilization 51.7% (cells 895920 um2, SRAMs 296931 um2, core 2307828 um2, 43049 cells)
   band west: 334 x 1886 um, cell density 46.5%
   band east: 453 x 1886 um, cell density 47.4%
   band north: 437 x 578 um, cell density 44.8%
   band south: 437 x 274 um, cell density 46.9%
   GF_MULTS=16: FIGURE solve_cycles 879
   GF_MULTS=32: FIGURE solve_cycles 809

``make hold-buffers`` counted 89 hold buffers at SRAM inputs, 261 on scan
paths, 64 on the rx pad paths and 4 behind spi_mosi, 418 in all. The bus
plan and the hand-off views are in ``doc/floorplan.rst`` and
``doc/integration.rst``, the port slacks in ``doc/io_timing.inc``, and the
layout picture in ``doc/rsd_chip.png``.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release`` on the same build, which
counts no pending row, ended as it must while the transmit window is
open::

   FAIL  slack        37 of 39 items passed, 229 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rsd_chip (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The two failing items are the pending rows, with the same figures. Every
other check passed again, and the record check found the run's figures
within its bounds of ``runs/signoff.csv``. The run took 39 minutes.

Not checked
-----------

- The three mutant survivors. Bit 9 of UNDERRUNS needs 512 underrun
  groups, about 24 s of bench time, where all runs together must stay under
  40 s. The inverted write-gate clock moves a capture by half a cycle, but
  the idle copy is written at least one cycle before ch_start can read it,
  so no output changes. ch_start without its reset differs only while
  reset is asserted, when the search's other registers are reset or are
  loaded again before use. The last two are our reasoning, not a proof.
  The mutant bars were met, at 28 of 30 and 19 of 20.
