r31: release 1.1, clean rebuild and whole sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
817d5bf with an empty build folder: synthesis, placement, the back end to
the sealed and filled GDS, the whole sign-off with its figures recorded in
``runs/signoff.csv``, the scan shift and four-state reset checks on the
final netlist, the floorplan check, the bench at GF_MULTS 16 and 32, the
bus plan, the hand-off views and the hold-buffer survey. It took 51
minutes: 4 to the final database, 7 for the seal ring and fill, 37 for the
sign-off, in which DRC ended last, and 3 for the project's checks.

Against release 1.0 (run r29, commit c29f7c7) the RTL, constraints,
outline and placement are the same (the placed figures below are equal).
The changes are the shift-mode delay in the clock trees and the back end's
via resistance (``runs/r30_shift_skew.rst``), and the bench's
``test=underrun``, which now drives UNDERRUNS past 2^9. The final DEF is
the same file, byte for byte, as run r30f's, built from the working tree
on the same placement at the same thread count.

Sign-off
--------

From the run's log, with the notes of passing checks left out:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 156 s
   OPEN  slack        37 of 39 items passed, 157 s
           fail output_hold/func/slow_1p08V_125C: -0.54576 ns (at least 0), u_core.u_tx.tx_sog$_DFF_NN0_/Q to tx_sog; 19 of 21 endpoints miss, by 9.309 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.19745 ns (at least 0), u_core.u_tx.tx_data[15]$_DFF_NN0_/Q to tx_data[15]; 19 of 21 endpoints miss, by 3.304 ns in all [open: ...]
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1432 s
           note: survivor 16 (all): rtl/rsd_clock_gate.sv:9: u_core.u_chien.g_high[0].g_coefficient.u_write_gate.clk inverted at pin CLK of u_core.u_chien.g_low[5].u_word.u_write_gate.u_cell
           note: survivor 107 (control): rtl/rsd_correct.sv:51: u_core.u_correct.ch_start is never reset
   PASS  lvs          23 of 23 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 2193 s
           note: not counted: 778 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsd_chip (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, placement, crossings,
antenna, equiv, bench, parasitics, grid, corners, clocks, constrained,
sdc, exceptions, coverage, macros, power, routing, ir, rtl and goals. The
two open items are the transmit window's rows in ``signoff/pending``.

The lock check was not applicable: the clone stood where the locked
limits' source was not beside it, where run r29's clone had it. ``signoff
run signoff/rsd_chip.toml --only lock`` in the same clone, with that
source in place, passed (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r31
   * - core setup, func, slow (ns)
     - +0.183
     - +0.069
   * - hold, func, fast (ns)
     - +0.048
     - +0.056
   * - shift hold, slow / fast (ns)
     - +0.220 / +0.048
     - +0.202 / +0.048
   * - tx output hold, slow (ns)
     - -0.543
     - -0.546
   * - tx output setup, fast (ns)
     - -0.197
     - -0.197
   * - electrical
     - pass
     - pass
   * - hold buffers
     - 418
     - 339
   * - cell area (um2)
     - 975,561
     - 975,401
   * - wire length (um)
     - 3,675,648
     - 3,667,970
   * - power, workload, typical (mW)
     - 74.60
     - 74.61
   * - static IR drop
     - 0.21% (2.55 mV)
     - 0.22% (2.61 mV)
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, LVS
     - clean
     - clean

The core setup at slow is the lowest of the releases; the back end's own
report read +0.106 ns on its extraction, and the ECO aims at 0.1 ns. We did
not trace the 0.037 ns between them.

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

``make hold-buffers`` counted 64 hold buffers at SRAM inputs, 207 on scan
paths, 64 on the rx pad paths and 4 behind spi_mosi, 339 in all. The bus
plan and the hand-off views are in ``doc/floorplan.rst`` and
``doc/integration.rst``, the port slacks in ``doc/io_timing.inc``, and the
layout picture in ``doc/rsd_chip.png``.

The bench
---------

``test=underrun`` sends 520 groups at 125% of the core_clk period after
its paced groups, until UNDERRUNS has carried into bit 9, and checks every
counter against the model. The twelve RTL runs took 11.4 s together, 8.2
s of it in ``test=underrun`` (Verilator, the sign-off's build, run one
after another by their command files). In the gatesim check each of
its four runs took 521 to 525 s on the final netlist and 23 to 27 s on the
synthesized one, and the check 1,263 s in all. Bit 9 of UNDERRUNS stuck at 0 (mutant 11), a survivor of run r29, is
now caught by this run.

The two survivors
-----------------

Sign-off's proof left both undecided. What follows is our reasoning from
the RTL, and no proof or test stands behind it.

- Mutant 16 inverts the clock of the latch-based gate that writes one word
  of the idle coefficient copy (``g_low[5]``). The gate then opens on the
  falling edge, and the word takes its handoff data half a cycle before the
  rising edge that would have written it, with the same enable and data,
  which registers launch on the rising edge before. The idle copy is read
  only when ch_start loads the stepping copies. ch_start follows
  start_drain, which needs ch_ready, and ch_ready rises on the edge after
  the handoff's last write, while set_free (not ch_ready) is what lets the
  solver write: so a load comes at least two rising edges after any write,
  and the earlier write changes no value that a load reads. With
  test_enable high the gate is open, which only shift mode asks for.
- Mutant 107 takes the reset off ``u_correct.ch_start``. With core_clk
  running, the next edge in reset loads start_drain, which is low while
  draining and ch_ready are held in reset, so the two designs differ
  from reset's assertion to that edge. With core_clk stopped in reset, a
  ch_start held high loads the stepping copies once, at the first edge,
  and sets ch_uncorrectable from ready_uncorrectable, which reset has
  cleared. The stepping copies are read only after a ch_step, and the first
  ch_step of every drain comes with a ch_start that loads them again.

Later, run r37 proved both with the project's own proofs
(``runs/r37_mutant_proofs.rst``), and found a case that the reasoning on
mutant 16 above missed: a reset that falls in the low phase of a write
cycle cancels the original's write but not the mutant's. It changes no
output, because a load needs a whole handoff after the reset.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release`` on the same build, with its
own output folder, counts no pending row and compares the recorded figures
with ``runs/signoff.csv``. It ran with the locked limits' source in place,
and ended as it must while the transmit window is open, in 29 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        37 of 39 items passed, 239 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rsd_chip (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The two failing items are the pending rows, with the same figures. Every
other check passed again, the lock check among them, and the record check
found the run's figures within its bounds of ``runs/signoff.csv``.

Not checked
-----------

- The two mutant survivors, beyond the reasoning above.
- The 0.037 ns between the back end's and sign-off's core setup at slow.
- The hand-off views' pad paths against sign-off's, which differ by up to
  0.19 ns at the rx_clk pad (``doc/integration.rst``).
