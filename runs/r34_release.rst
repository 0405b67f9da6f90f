r34: clean rebuild and whole sign-off of commit ed11b5a
=======================================================

This run was made as release 1.2. Run r35 then centred the tx_clk chain,
and release 1.2 is commit b7c5372, rebuilt and signed off in run r36
(``runs/r36_release.rst``). Figures here are ed11b5a's.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
ed11b5a with an empty build folder: synthesis, placement, the back end to
the sealed and filled GDS, the whole sign-off with its figures recorded in
``runs/signoff.csv``, the scan shift and four-state reset checks on the
final netlist, the floorplan check, the bench at GF_MULTS 16 and 32, the
bus plan, the hand-off views and the hold-buffer survey. It took 55
minutes: 3 to the final database (the tree stage 2), 7 for the seal ring
and fill, 42 for the sign-off, in which LVS ended last, and 3 for the
project's checks. The clone stood beside the locked limits' source, so the
lock check ran in it.

Against release 1.1 (run r31, commit 817d5bf) the RTL, constraints,
outline and global placement are the same (``3_1_gpl.def`` is the same
file). The changes are the scan stitch by clock root with its buffers at
the last tx pad registers, and the SRAM lead's finer last step
(``runs/r33_scan_roots.rst``). The final DEF is the same file, byte for
byte, as run r33c's, built in the working tree on the same placement at
the same thread count.

Sign-off
--------

From the run's log, with the notes of passing checks left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 154 s
   OPEN  slack        37 of 39 items passed, 156 s
           fail output_hold/func/slow_1p08V_125C: -0.48304 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 8.141 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.21791 ns (at least 0), u_core.u_tx.tx_valid$_DFF_NN0_/Q to tx_valid; 19 of 21 endpoints miss, by 3.829 ns in all [open: ...]
   PASS  gatesim      24 of 24 items passed, 1584 s
   PASS  mutants      2 of 2 items passed, 1669 s
           note: survivor 16 (all): rtl/rsd_clock_gate.sv:9: u_core.u_chien.g_high[0].g_coefficient.u_write_gate.clk inverted at pin CLK of u_core.u_chien.g_low[5].u_word.u_write_gate.u_cell
           note: survivor 107 (control): rtl/rsd_correct.sv:51: u_core.u_correct.ch_start is never reset
   PASS  drc          3 of 3 items passed, 2094 s
           note: not counted: 778 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  lvs          23 of 23 items passed, 2508 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsd_chip (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: design, size, placement, structure, antenna,
crossings, grid, equiv, bench, parasitics, corners, coverage, clocks,
constrained, sdc, exceptions, macros, power, ir, rtl, routing and goals.
The two open items are the transmit window's rows in ``signoff/pending``,
whose text still gave run r31's figures in this run; the rows now give
this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r34
   * - core setup, func, slow (ns)
     - +0.069
     - +0.118
   * - hold, func, fast (ns)
     - +0.056
     - +0.060
   * - shift hold, slow / fast (ns)
     - +0.202 / +0.048
     - +0.267 / +0.060
   * - tx output hold, slow (ns)
     - -0.546
     - -0.483
   * - tx output setup, fast (ns)
     - -0.197
     - -0.218
   * - electrical
     - pass
     - pass
   * - hold buffers
     - 339
     - 137
   * - cell area (um2)
     - 975,401
     - 969,194
   * - wire length (um)
     - 3,667,970
     - 3,688,110
   * - power, workload, typical (mW)
     - 74.61
     - 74.35
   * - static IR drop
     - 0.22% (2.61 mV)
     - 0.20% (2.45 mV)
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, LVS
     - clean
     - clean

The back end's own report read core setup at slow +0.103 ns, and sign-off
+0.118 ns; in r31 sign-off had read 0.037 ns less than the back end, now
0.015 ns more. The worst paths differ (r31 ended on locator_q[55], r34 on
previous_q[95]), and the gap was not traced further.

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

The placed layout has 10 cells and 49 um2 more than r31's, among them the
7 buffers at the tx pad registers; the placed setup at slow is -0.301 ns as
in r31.

``make hold-buffers`` counted 49 hold buffers at SRAM inputs, 20 on scan
paths, 64 on the rx pad paths and 4 behind spi_mosi, 137 in all, none on a
path between clock domains. The bus plan and the hand-off views are in
``doc/floorplan.rst`` and ``doc/integration.rst``, the port slacks in
``doc/io_timing.inc``, and the layout picture in ``doc/rsd_chip.png``.

The rx pad paths
----------------

``scripts/hold_buffers.tcl`` (``HOLD_SPEF``, ``HOLD_CORNER=slow``,
``HOLD_PATHS=1``) ran on r33c's final database, which is r34's, once with
the back end's own slow SPEF and once with sign-off's. On the five rx pad
paths it samples (pad_data[3], [7], [11], [13] and [14]):

.. list-table::
   :header-rows: 1

   * - parasitics
     - hold slack with the buffers (ns)
     - without them (ns)
     - capture clock, mean (ns)
   * - back end
     - +0.202 to +0.423
     - -1.524 to -1.382
     - 2.885
   * - sign-off
     - +0.217 to +0.430
     - -1.502 to -1.368
     - 2.800

The back end's port nets delay the rx_clk pad by 0.085 ns and the data
pads by about as much, so its hold slack on these paths comes within
0.015 ns of sign-off's, and the buffers are needed on either. The other
13 rx pad paths were not sampled.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release`` on the same build, with its
own output folder, counts no pending row and compares the recorded figures
with ``runs/signoff.csv``. It ended as it must while the transmit window is
open, in 32 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        37 of 39 items passed, 119 s
           fail output_hold/func/slow_1p08V_125C: -0.48304 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 8.141 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.21791 ns (at least 0), u_core.u_tx.tx_valid$_DFF_NN0_/Q to tx_valid; 19 of 21 endpoints miss, by 3.829 ns in all [open: ...]
   PASS  lvs          23 of 23 items passed, 1898 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rsd_chip (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

It passed every check but slack, the lock and record checks among them.
At the release DRC noted that the kit's extra rules were not run ("this is
a release of over 10,000 cells"); the ``make signoff`` run above printed no
such note.
