r28: hold repair at its causes
==============================

Run r26 sorted r24's 1,643 hold buffers by class and found two causes that
were not real hold needs. The first was the shift mode's hold checks on the
scan flops' D pins, which no flop reads while scan_en is high: they put 81
buffers on the register read bus and 190 on crossings. The second was the
router's hold repair, which keeps slack in hand at ends that already meet
the margin. 757 scan buffers and 112 SRAM buffers were needed by neither
mode at either corner. This run removes both causes and follows the
layout to sign-off's slack and electrical checks.

Changes
-------

- ``constraints/shift.sdc`` cuts every path to a scan flop's D pin. The
  library gives the D checks no condition on SCE, so case analysis cannot
  remove them. The cut is inside core_clk, and the shift bench
  (``tests/scan/tb_scan_shift.sv``) is its check: it shifts every chain of
  the routed netlist with scan_en high and compares every bit.
- The back end's hold repair keeps nothing in hand at ends that meet the
  margin (``tools/backend.mk``). The margin stays at 0.05 ns, and 0.1 ns at
  the SRAM inputs.
- After the hold repair, design rules are repaired again and hold once more
  (``flow/corners.tcl``), and the ECO aims setup at 0.1 ns instead of 0.
- The ECO works in rounds and goes on while the new extraction shows a
  violation, up to three (``flow/eco.tcl``).

The last two came from the first rebuilds, which failed sign-off where the
earlier layouts had passed. Each rebuild ran ``make place`` and ``make
backend-final`` from the working tree, and sign-off with ``--only
slack,electrical`` on its own output folder.

- r28a, the first two changes. Core setup at slow failed by 0.028 ns on a
  solver path (``u_core.u_solver.state_q[0]`` to ``overflow_cand_q``) that
  the back end's own extraction put at +0.023 ns, with the ECO aiming at 0.
  An SRAM address pin failed slew::

     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_buffers.u_buf[2].u_sram_b.u_macro/A_ADDR[2] 0.7967 ns (at most 0.5952)

  The pin was driven by ``hold16169``, an sg13g2_buf_1 that the ECO's hold
  repair had put beside the station register, about 240 um from the pin.
  Hold buffers were inserted after the design-rule repair, on wires that
  only the next routing showed.
- r28b, with the third change. Core setup met, but two address pins of
  another SRAM failed in the same way (0.907 ns and 0.794 ns), both driven
  by buf_1 hold buffers of the ECO. The repair after hold had seen only the
  buffers' estimated wires. The back end's final report listed both pins.
- r28d, with the fourth change. The ECO log::

     eco: round 1, 2 violations
     eco: 8 nets lose their wires
     eco: round 2, 2 violations
     eco: 1 nets lose their wires
     eco: round 3, 0 violations

Results
-------

Hold buffers by class from ``make hold-buffers`` (``scripts/hold_buffers.tcl``
on the router's final database). The r24 column is r26's survey.

.. list-table::
   :header-rows: 1

   * - class
     - r24
     - r28a
     - r28b
     - r28d
   * - SRAM inputs
     - 129
     - 32
     - 89
     - 89
   * - scan paths
     - 1,111
     - 232
     - 261
     - 261
   * - rx pad paths
     - 126
     - 64
     - 64
     - 64
   * - register read bus
     - 81
     - 0
     - 0
     - 0
   * - clock-domain crossings
     - 190
     - 0
     - 0
     - 0
   * - other core paths
     - 6
     - 4
     - 4
     - 4
   * - total
     - 1,643
     - 332
     - 418
     - 418

Sign-off, ``--only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r28a
     - r28b
     - r28d
   * - core setup, func, slow (ns)
     - +0.120
     - -0.028
     - +0.183
     - +0.183
   * - core hold, func, fast (ns)
     - +0.064
     - +0.054
     - +0.048
     - +0.048
   * - shift hold, slow / fast (ns)
     -
     - +0.243 / +0.054
     - +0.221 / +0.048
     - +0.220 / +0.048
   * - tx output hold, slow (ns)
     - -0.546
     - -0.546
     - -0.543
     - -0.543
   * - tx output setup, fast (ns)
     - -0.199
     - -0.196
     - -0.197
     - -0.197
   * - electrical
     - pass
     - 2 of 19 fail
     - 4 of 19 fail
     - pass

The read bus and the crossings lost all their hold buffers, as r26
estimated. The rx pad runs fell from 126 to 64 buffers, since shift mode
no longer asks for them, and what is left is what functional mode needs
against the rx_clk insertion delay. The SRAM class moves with the clock
tree from one rebuild to the next (32 and 89 on equal constraints for its
paths). The shift bench passed on r28d's final netlist: 8 chains, 0 bits
wrong.

Scan links between clock roots
------------------------------

Of r28d's 261 scan buffers, 183 sit on chain links from one clock root to
another (175 from core_clk into rx_clk). In shift mode the rx_clk and
spi_sclk flops take core_clk through their clock muxes and their own trees,
which carry the rx port's planned insertion delay, so they capture about
1 ns after the core_clk flops at slow. That skew belongs to the rx port's
timing and is not removed. We ordered each chain's flops by root instead,
rx_clk first, then spi_sclk, then core_clk, so that every link between
roots runs from a later clock into an earlier one (commit d6e4af1, kept
in the history by a merge that leaves main's stitch as it was). Two rebuilds, on r28a's flow and on r28b's:

.. list-table::
   :header-rows: 1

   * - figure (back end's own report)
     - r28a
     - ordered
     - r28b
     - ordered
   * - links between roots, buffers
     - 179
     - 0
     - 183
     - 0
   * - hold buffers in all
     - 332
     - 613
     - 418
     - 363
   * - tx output hold, slow (ns)
     - -0.620
     - -0.940
     - -0.620
     - -0.920
   * - tx output setup, fast (ns)
     - -0.200
     - -0.160
     - -0.200
     - -0.180

The ordering removed the links' buffers, but in both rebuilds the
transmit window lost about 0.3 ns at slow, the one class still open. We
did not find why and kept the stitch by location. The SRAM and core_clk
scan classes grew in the first ordered rebuild (183 and 354), which we did
not explain either.

Not checked
-----------

Only slack and electrical of sign-off were run on these layouts. The
ordered rebuilds were judged on the back end's own report. The release run
(``runs/r29_release.rst``) takes the adopted flow through the whole
sign-off.
