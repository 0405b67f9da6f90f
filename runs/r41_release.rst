r41: release 1.3, clean rebuild and whole sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
1f1c791 with an empty build folder: synthesis, placement, the back end to
the sealed and filled GDS (with the routed tx chain stage), the whole
sign-off with its figures recorded in ``runs/signoff.csv``, and the
project's own checks. The clone stood apart from the locked limits'
source, so sign-off's lock check had nothing to compare there (N/A); the
release run below ran beside it. The back end took 15 minutes and the seal
ring and fill 15, with CI running beside it; the sign-off took 67
minutes, DRC last.

The routed tx stage and its chain record came out the same, byte for
byte, as run r40's in the working tree.

Sign-off
--------

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): ... u_write_gate.clk inverted at pin CLK ...
           note: survivor 107 (control): rtl/rsd_correct.sv:51: u_core.u_correct.ch_start is never reset
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: not counted: 778 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS rsd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r36 (release 1.2)
     - r41 (release 1.3)
   * - tx output setup at slow / hold at fast (ns)
     - met / met
     - +0.225 (tx_data[10]) / +0.073 (tx_uncorrectable)
   * - tx output hold at slow / setup at fast (ns)
     - -0.309 / -0.286
     - +2.177 / +2.804
   * - core setup at slow (ns)
     - +0.158
     - +0.378
   * - worst hold, func (ns)
     - +0.062 (fast)
     - +0.042 (slow, rx_data[5] to its pad register)
   * - shift hold, slow / fast (ns)
     - +0.271 / +0.062
     - +0.195 / +0.055
   * - power, typical, workload (mW)
     - 74.37
     - 74.73
   * - IR drop, VDD (%)
     - 0.20
     - 0.21
   * - synthesized cells (sign-off's count)
     - 36,858
     - 36,971
   * - coverage, lines / branches (%)
     - 99.45 / 98.35
     - 99.45 / 98.34
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - hold buffers (SRAM, scan, rx pad, other)
     - 115 (27, 20, 64, 4)
     - 78 (40, 14, 22, 2)
   * - utilization at placement, placed WNS (ns)
     - 51.7%, -0.301
     - 51.8%, +0.051

Project checks
--------------

``make signoff`` ended with status 1, on two of the project's own checks
and not on sign-off:

- ``check-scan``: the shift passed (8 chains, 0 bits wrong), but the new
  check that a chain head's output reaches only its chain's first SCD pin
  stopped at an inverter pair that repair had put on the outputs of heads
  6 and 7 ("Q reaches rebuffer12803/A, not the next row's SCD alone").
  Commit f077604 follows inverters with their parity there; the check
  passes on r41's final netlist.
- ``bus-plan``: the tx output bus still named the stage registers, which
  the pad registers replaced ("no instance matches ^u_core\.u_tx\.stage_").
  Commit f077604 takes that station out.

Because ``bus-plan`` stopped the make, ``handoff`` and ``hold-buffers``
did not run, and ``check-reset-x`` did not run after ``check-scan``. Each
was then run on r41's build from a checkout of commit afc8ea4 (the
hold-buffer survey with commit 2dea11d's change, which finds the tx pad
registers behind their chains): four-state reset 0 unknown samples on the
RTL and the final netlist, the bus plan (``doc/floorplan.rst``), the
hand-off views (``doc/integration.rst``) and 78 hold buffers.
``check-floorplan``, ``bench-gf`` (879 and 809 solve cycles) and
``check-tx-chains`` passed within the make.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release`` ran on r41's build from a
checkout of commit afc8ea4 beside the locked limits' source, which carries
the figures that r41 recorded, with its own output folder and six cores,
beside the rebuild below. It took 67 minutes::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rsd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every release bar passes: nothing is pending, the lock matches the locked
limits, and every recorded figure came out again. As at release 1.2, DRC
at the release left out the kit's extra rules, which ``make signoff``
ran.

Rebuild of the release commit
-----------------------------

Run r42 was ``make signoff`` on a clean clone of commit afc8ea4 (the two
check fixes and the recorded figures), beside the locked limits' source,
with the release run beside it. Its sign-off ended SIGNOFF PASS with 30
checks passed, the lock (2 of 2) and the record (20 of 20, every figure
equal to r41's) among them. Scan shift (8 chains, 0 bits wrong), the
four-state reset (0 unknown), the floorplan check, the bench at GF_MULTS 16
and 32, the tx chain check, the bus plan and the hand-off views passed in
the make. The hold-buffer survey failed there ("no test mux in front of the
tx_data[0] pad"), since afc8ea4 predates its fix in commit 2dea11d; with
that script on r42's build it counts 78 (40, 14, 22 and 2), as on r41's.
A whole ``make signoff`` of commit 2dea11d or later was not run.
