r24: clean rebuild and whole sign-off at RTL freeze
===================================================

``make signoff`` ran on a clean checkout of commit b8ae6bf, with the build
folder empty: synthesis, placement, the back end to the sealed and filled
GDS, the whole sign-off, and the project's own checks. The sign-off was run
again on the same build with ``--record`` once the pending list was in
place (commit f400c39, whose flow equals b8ae6bf), and that run's figures
are the ones below. It wrote ``runs/signoff.csv``. A first clean rebuild at commit 4f85a7b, without
the fence change below, ran the same way and is compared here.

Changes since r23
-----------------

- Fill tiles sit on the 5 nm grid and the front fill keeps 3 um inside the
  seal ring (``flow/tile_fill.py``). The DRC of the filled GDS passed in
  both rebuilds, with only the bond pads' Pad.fR markers, which sign-off
  notes and does not count.
- Buffers that placement leaves inside a channel join the channel's fence
  before legalization (``flow/detail_place.tcl``). Without that, the
  rebuild at 4f85a7b placed at -0.903 ns, because legalization moved
  timing-driven placement's buffers on the write bus into buffer 0's
  station by up to 164 um, out of the exclusive fence. 800 cells now join
  the three channels, which are 37% full.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild at 4f85a7b
     - r24
   * - placed setup at slow, WNS / TNS (ns)
     - -0.903 / -8.753
     - -0.300 / -6.584
   * - utilization at placement
     - 51.6%
     - 51.6%
   * - sign-off setup at slow, core paths (ns)
     - +0.005
     - +0.227
   * - sign-off hold at fast, core paths (ns)
     - +0.056
     - +0.061
   * - sign-off hold into the SRAM inputs, slow / fast (ns)
     - +0.363 / +0.084
     - +0.376 / +0.134
   * - hold buffers on SRAM inputs
     - 187
     - 139
   * - sign-off tx output hold at slow (ns)
     - -0.456
     - -0.574
   * - sign-off tx output setup at fast (ns)
     - -0.233
     - -0.192
   * - router markers after the ECO
     - 0
     - 0
   * - DRC, LVS
     - passed, passed
     - passed, passed
   * - power (mW)
     - 74.68
     - 74.38
   * - sign-off slew at slow
     - passed
     - 26 pins over 2.507 ns, worst 2.841 ns

Layout figures of r24 from the back end's reports, worst of both corners
(the tx outputs set the fast setup and slow hold figures):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - 4_1_cts
     - -0.287
     - -4.627
     - -0.493
   * - 5_1_grt
     - -0.230
     - -3.548
     - -0.573
   * - 6_final
     - -0.200
     - -3.374
     - -0.651

Global routing left no overflow on the real capacity ("all have free
tracks"), and detailed routing and the ECO ended with no router marker.

Sign-off
--------

The recorded run ended::

    SIGNOFF FAIL rsd_chip (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Slack is open on its two pending rows, the transmit window. Electrical
failed on slew at the slow corner in both modes::

    fail slew/func/slow_1p08V_125C: 26 pins over; worst rebuffer9036/A 2.841 ns (at most 2.507), u_core.u_solver.g_unit[3].u_unit.terms_q[15]$_DFF_P_/SCE 2.753 ns (at most 2.507)

The rebuild at 4f85a7b passed every electrical item, so the misses came
with the fence change, most likely through the scan-enable buffers that
now join the fences. They were found after the run and now stand in
``signoff/pending``. The ECO repairs slew only on the layout's own view of
the design, and the next step is a slew repair on sign-off's capacitance
scale in the ECO. DRC passed with 0 counted markers (863 rules and the
density rules, 778 Pad.fR markers noted), LVS passed, IR drop is 0.20% on
each rail and power 74.38 mW on the workload at the typical corner.

The project's own checks on the final netlist passed: the scan shift
through all eight chains (1,129 or 1,130 flops each, every bit right), the
four-state reset check on the RTL and the netlist, the floorplan check
(bands 44.7% to 47.3%), the bench at GF_MULTS 16 and 32 (879 and 809 solve
cycles), and the hand-off views. The bus plan was not run on r24.

Open
----

- The transmit window, in ``signoff/pending``. The fence change moved the
  slow hold miss from -0.456 to -0.574 ns and the fast setup miss from
  -0.233 to -0.192 ns, through the rebuilt rx_clk tree. Neither rebuild
  meets both.
- Slew on 26 pins at the slow corner, in ``signoff/pending``.
- The four mutant survivors listed in the README.
