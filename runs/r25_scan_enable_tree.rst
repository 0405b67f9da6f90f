r25: scan_en as a planned tree, and design-rule repair with a margin
===================================================================

Run r24 failed sign-off's electrical check at the slow corner in both
modes: 26 pins over the 2.507 ns slew limit.

.. code-block:: text

   rebuffer9036/A                          2.507400    2.840973   -0.333573 (VIOLATED)
   u_core.u_solver.g_unit[3].u_unit.terms_q[15]$_DFF_P_/SCE    2.507400    2.753250   -0.245850 (VIOLATED)
   rebuffer13766/Y                         2.507400    2.753176   -0.245776 (VIOLATED)
   fanout11687/X                           2.507400    2.540068   -0.032667 (VIOLATED)

Cause
-----

Every failing pin lies on the scan_en network. On the r24 database,
``rebuffer13766`` (an sg13g2_inv_1 at x 883, y 559 um) drove a net of
0.42 pF at sign-off's slow extraction: seven solver flops beside it, and
``rebuffer9036`` at y 1,467 um inside channel 0, 900 um away. That buffer
drove six more solver loads back at y 500 to 550 um. ``fanout11687`` was
another channel 0 buffer whose eight loads sat at y 500 um. Placement
repair had built scan_en's fanout tree out of 1,715 buffers and
inverters. Some of them had been placed in channel 0, where the
detailed-placement stage then made them fence members, so legalization
left them there.

The later stages never saw this. scan_en is held by case analysis in both
sign-off modes, and the back end's repair skips the nets of a port under
case analysis, so no stage after placement repaired them.

Fix
---

- ``flow/scan_enable_tree.tcl``, sourced by the detailed-placement stage
  after repair, takes out every buffer and inverter behind the scan_en pad
  and builds the tree anew from the placed loads. The loads are split into
  the four bands around the SRAM column and the three channels. Each part
  is cut along its wider side into clusters of at most eight, with a
  buffer at each cluster's centre, level by level up to one branch head. A
  buf_16 beside the pad drives the seven heads. Channel buffers join their
  channel's fence. The tree's cells and nets are marked do-not-touch, so
  no later repair rebuilds them. The stage fails if any load sees scan_en
  inverted or any net of the tree has more than eight loads.
- ``repair_design`` in the back end keeps 10% of every slew and
  capacitance limit in hand (``flow/corners.tcl``), since sign-off reads its
  own extraction.

The placement log of the rebuild shows the tree:

.. code-block:: text

   scan enable: 9091 loads, 1715 buffers and inverters removed
   scan enable: branch east, 5 levels
   scan enable: 1312 buffers in 7 branches
   scan enable: largest fanout 8

Results
-------

Both rebuilds ran ``make place`` and ``make backend-final`` in the working
build folder from the committed flow. Sign-off was run with ``--only
parasitics,slack,electrical`` on each, so DRC, LVS and the rest were not
run here.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - tree only (b530a22)
     - tree and margin (00a2eb8)
   * - electrical, slow corner, both modes
     - 26 pins over 2.507 ns, worst 2.841 ns
     - pass
     - pass
   * - placed setup at slow, WNS (ns)
     - -0.300
     - -0.301
     - -0.301
   * - core setup at slow (ns)
     - +0.227
     - +0.053
     - +0.120
   * - core hold at fast (ns)
     - +0.061
     - +0.064
     - +0.064
   * - tx output hold at slow (ns)
     - -0.574
     - -0.549
     - -0.546
   * - tx output setup at fast (ns)
     - -0.192
     - -0.204
     - -0.199
   * - hold buffers into SRAM inputs (flow's count)
     - 139
     - 174
     - 208

The core setup path at slow is in the solver in every run
(``u_core.u_solver.state_q[0]`` to ``previous_q``). It lost 0.1 ns against
r24 because the placement around the removed buffers changed, not through
the scan_en tree, which is not timed in either sign-off mode. The two rows
of ``signoff/pending`` for slew are removed. The hold buffers into the SRAM
inputs are counted by class in run r26.
