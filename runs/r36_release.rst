r36: release 1.2, clean rebuild and whole sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
b7c5372 with an empty build folder, beside the locked limits' source:
synthesis, placement, the back end to the sealed and filled GDS, the whole
sign-off with its figures recorded in ``runs/signoff.csv``, the scan shift
and four-state reset checks on the final netlist, the floorplan check, the
bench at GF_MULTS 16 and 32, the bus plan, the hand-off views and the
hold-buffer survey. It took 50 minutes: 3 to the final database, 8 for the
seal ring and fill, 36 for the sign-off, in which DRC ended last, and 3 for
the project's checks.

Against run r34 (commit ed11b5a) only the tx_clk chain's stopping point
changed (``runs/r35_tx_chain_centre.rst``); the placement is the same file.
The final DEF is the same file, byte for byte, as run r35a's, built in the
working tree on the same placement at the same thread count.

Sign-off
--------

From the run's log, with the notes of passing checks left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 167 s
   OPEN  slack        37 of 39 items passed, 173 s
           fail output_hold/func/slow_1p08V_125C: -0.30872 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 4.742 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.28622 ns (at least 0), u_core.u_tx.tx_valid$_DFF_NN0_/Q to tx_valid; 19 of 21 endpoints miss, by 5.058 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 1726 s
           note: survivor 16 (all): rtl/rsd_clock_gate.sv:9: u_core.u_chien.g_high[0].g_coefficient.u_write_gate.clk inverted at pin CLK of u_core.u_chien.g_low[5].u_word.u_write_gate.u_cell
           note: survivor 107 (control): rtl/rsd_correct.sv:51: u_core.u_correct.ch_start is never reset
   PASS  lvs          23 of 23 items passed, 1892 s
   PASS  gatesim      24 of 24 items passed, 1954 s
   PASS  drc          3 of 3 items passed, 2155 s
           note: not counted: 778 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsd_chip (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, placement, equiv,
antenna, grid, parasitics, corners, crossings, coverage, bench,
constrained, sdc, clocks, exceptions, power, macros, rtl, ir, routing and
goals. The two open items are the transmit window's rows in
``signoff/pending``, whose text still gave run r34's figures in this run;
the rows now give this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (1.1)
     - r34
     - r36 (1.2)
   * - core setup, func, slow (ns)
     - +0.069
     - +0.118
     - +0.158
   * - hold, func, fast (ns)
     - +0.056
     - +0.060
     - +0.062
   * - shift hold, slow / fast (ns)
     - +0.202 / +0.048
     - +0.267 / +0.060
     - +0.271 / +0.062
   * - tx output hold, slow (ns)
     - -0.546
     - -0.483
     - -0.309
   * - tx output setup, fast (ns)
     - -0.197
     - -0.218
     - -0.286
   * - tx output setup, typical (ns)
     - +0.195
     - +0.170
     - +0.067
   * - electrical
     - pass
     - pass
     - pass
   * - hold buffers
     - 339
     - 137
     - 115
   * - cell area (um2)
     - 975,401
     - 969,194
     - 974,026
   * - wire length (um)
     - 3,667,970
     - 3,688,110
     - 3,672,950
   * - power, workload, typical (mW)
     - 74.61
     - 74.35
     - 74.37
   * - static IR drop
     - 0.22% (2.61 mV)
     - 0.20% (2.45 mV)
     - 0.20% (2.41 mV)
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, LVS
     - clean
     - clean
     - clean

The tx outputs' setup at the typical corner, which passes, fell to
+0.067 ns as the chain moved towards hold.

The project's own checks, from the same log::

   scan_shift: PASSED, 8 chains, 2558 shift cycles
   reset_x: 5955 samples, 0 with unknown outputs, 0 not idle, 298 tx_clk edges
   utilization 51.7% (cells 895969 um2, SRAMs 296931 um2, core 2307828 um2, 43059 cells)
   band west: 334 x 1886 um, cell density 46.5%
   band east: 453 x 1886 um, cell density 47.4%
   band north: 437 x 578 um, cell density 44.8%
   band south: 437 x 274 um, cell density 46.9%
   GF_MULTS=16: FIGURE solve_cycles 879
   GF_MULTS=32: FIGURE solve_cycles 809

``make hold-buffers`` counted 27 hold buffers at SRAM inputs, 20 on scan
paths, 64 on the rx pad paths and 4 behind spi_mosi, 115 in all, none on a
path between clock domains. The bus plan and the hand-off views are in
``doc/floorplan.rst`` and ``doc/integration.rst``, the port slacks in
``doc/io_timing.inc``, and the layout picture in ``doc/rsd_chip.png``.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release`` on the same build, with its
own output folder, counts no pending row and compares the recorded figures
with ``runs/signoff.csv``. It ended as it must while the transmit window is
open, in 29 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        37 of 39 items passed, 128 s
           fail output_hold/func/slow_1p08V_125C: -0.30872 ns ...
           fail output_setup/func/fast_1p32V_m40C: -0.28622 ns ...
   PASS  lvs          23 of 23 items passed, 1724 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rsd_chip (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

It passed every check but slack, the lock and record checks among them.
At the release DRC noted that the kit's extra rules were not run ("this is
a release of over 10,000 cells"); the ``make signoff`` run above printed no
such note.

CI (``.ci/run``) on a clean clone of commit 89d7ea3, which carries these
figures, passed 6 of 6 steps in 6 minutes 38 s.
