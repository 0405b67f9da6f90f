r30: shift-mode skew between clock roots, and the back end's via resistance
==========================================================================

Run r28d left 261 hold buffers on scan paths, 183 of them on chain links
from one clock root to another (``runs/r28_hold_repair.rst``). In shift
mode the rx_clk and spi_sclk flops take core_clk through their clock muxes
and their own trees, and the rx_clk tree is the deeper one, because its
trunk carries the delay that aligns its port registers. This run moves
that skew out of the clock trees, in ``flow/cts.tcl``, instead of padding
the links, and then finds why one of its layouts passed the back end's
own timing and failed sign-off's.

Every rebuild took the detailed placement of the flow at commit 16a47cc
(the same ``3_3_place`` as r29), ran ``make backend-final`` into its own
folder on six threads, sign-off with ``--only slack,electrical`` on its
own output folder, and ``make hold-buffers`` on its final database.

The skew before
---------------

The clock tree stage of r29's flow, run again on this placement, reports
the mean clock arrival of each root's registers in shift mode::

   shift shift_slow: core_clk 2.276 ns, rx_clk registers 3.062 ns, spi_sclk registers 2.263 ns
   shift shift_fast: core_clk 1.049 ns, rx_clk registers 1.437 ns, spi_sclk registers 1.051 ns
   shift_slow setup    0.986 tns      0.000   hold   -0.593 tns    -36.486
   shift_fast setup    3.369 tns      0.000   hold   -0.394 tns    -22.756

The rx_clk flops capture 0.79 ns after the core_clk flops at slow and
0.39 ns at fast, and the tree stage's repair starts from a shift hold of
-0.593 ns.

Where the delay stands
----------------------

The core_clk root drives three things: the test head (the muxes' core_clk
inputs), the registers' tree and the SRAM head, which the tree stage
balances so that the SRAMs lead the registers by 1.0 ns at slow. The
variants:

- r30a: delay cells on the registers' root alone, matched by delay on the
  SRAM head. At the tree stage the shift means were 3.090, 3.123 and 3.089
  ns at slow, but the SRAM lead fell to 0.906 ns at slow and lost 0.07 ns
  at fast, and the hold repair put 234 buffers into the SRAM inputs at the
  tree stage and 254 at global route. Its build was not kept; its final
  figures below are from the back end's ECO report.
- r30b: the delay in front of both the registers' root and the SRAM head,
  before the SRAM balance. The delay log::

     core_shift: 3 cells, 0.011 ns left
     core_clk_wait: 1 cells, -0.013 ns left
     rx_shift: 0 cells, -0.109 ns left

  The balance's cell in front of the SRAM head unloaded the net that the
  delay drives, and the registers came 0.1 ns early again (mean arrivals
  read between the steps: core_clk 3.007 ns after the delay, 2.909 ns after
  the balance, rx_clk 3.018 ns).
- r30c: the delay after the SRAM balance, in front of everything the root
  drives but the test head, aimed at the slow corner. This is the code in
  ``flow/cts.tcl``::

     core_clk_wait: 1 cells, 0.016 ns left
     core_shift: 4 cells, -0.072 ns left
     rx_shift: 1 cells, -0.019 ns left
     spi_shift: 5 cells, -0.072 ns left
     shift shift_slow: core_clk 3.104 ns, rx_clk registers 3.112 ns, spi_sclk registers 3.176 ns
     shift shift_fast: core_clk 1.391 ns, rx_clk registers 1.459 ns, spi_sclk registers 1.428 ns
     shift_slow setup    0.986 tns      0.000   hold    0.145 tns      0.000
     shift_fast setup    3.387 tns      0.000   hold   -0.082 tns     -0.517

- r30d: as r30c, aimed at the fast corner. The means met within 0.03 ns at
  fast and the core_clk flops ended 0.11 ns late at slow.

Sign-off and the back end disagree
----------------------------------

r30c's back end ended with shift hold at +0.053 ns at fast, and sign-off
failed it::

   fail hold/shift/fast_1p32V_m40C: -0.039276 ns (at least 0), u_core.u_solver.ho_data[38]$_DFFE_PN0P_/Q to u_core.u_rx.u_input_fifo.storage[4][9]$_DFFE_PP_/SCD; 1 of 9349 endpoints miss, by 0.03928 ns in all

The same path in the back end, on its own extraction, read +0.065 ns: the
launching clock 1.155 ns and the capturing clock 1.401 ns, where sign-off
read 1.226 and 1.571 ns. Stage by stage, the buffers that drive long clock
wires were 25% to 40% slower at sign-off (``clkbuf_2_3__f_rx_clk_west``
0.104 against 0.145 ns). Per net the back end's capacitance was 3% above sign-off's
(median), but its resistance was a quarter of sign-off's:
2.4 against 9.6 Mohm in all, 90 against 470 ohm on a leaf net of the
rx_clk tree, and 5.3 against 41.8 ohm on the shortest leaf net. The back end's extraction read each via of Via1 to Via4 at 2 ohm,
where the technology LEF gives 20 ohm, which sign-off uses.

- r30e: the LEF's via resistance for the extraction and for the timer's
  estimates. The back end and sign-off then agreed (shift hold at fast
  +0.051 against +0.047 ns), but repair at global route, on estimates with
  the heavier vias, put in 682 hold buffers, 317 of them on links inside
  core_clk.
- r30f: the LEF's via resistance for the extraction alone
  (``kit_via_resistance`` in ``flow/settings.tcl``, called by the back
  end's stages and the hand-off). The extraction's resistance is then
  9.5 Mohm, and on r30c's layout it came within 1% of sign-off's per net
  (median of 39,245 nets over 50 ohm), and the back end's final shift hold at fast, +0.053 ns, reads
  as sign-off's, +0.048 ns. This is the layout kept.

Results
-------

Sign-off, ``--only slack,electrical`` (r30a: the back end's ECO report):

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r30a
     - r30b
     - r30c
     - r30d
     - r30e
     - r30f
   * - core setup, func, slow (ns)
     - +0.183
     - +0.160
     - +0.130
     - +0.170
     - +0.122
     - +0.164
     - +0.069
   * - core hold, func, fast (ns)
     - +0.048
     -
     - +0.054
     - +0.048
     - +0.059
     - +0.052
     - +0.056
   * - shift hold, slow / fast (ns)
     - +0.220 / +0.048
     - +0.179 / +0.025
     - +0.230 / +0.029
     - +0.217 / -0.039
     - +0.099 / +0.032
     - +0.101 / +0.047
     - +0.202 / +0.048
   * - tx output hold, slow (ns)
     - -0.543
     - -0.624
     - -0.549
     - -0.541
     - -0.546
     - -0.580
     - -0.546
   * - tx output setup, fast (ns)
     - -0.197
     - -0.208
     - -0.201
     - -0.205
     - -0.202
     - -0.185
     - -0.197
   * - electrical
     - pass
     -
     - pass
     - pass
     - pass
     - pass
     - pass

Hold buffers by class, ``make hold-buffers`` (r29: its release record):

.. list-table::
   :header-rows: 1

   * - class
     - r29
     - r30b
     - r30c
     - r30d
     - r30e
     - r30f
   * - SRAM inputs
     - 89
     - 23
     - 77
     - 139
     - 150
     - 64
   * - scan paths
     - 261
     - 205
     - 210
     - 137
     - 468
     - 207
   * - of them between clock roots
     - 183
     - 115
     - 124
     - 134
     - 151
     - 131
   * - rx pad paths
     - 64
     - 64
     - 64
     - 64
     - 54
     - 64
   * - other core paths
     - 4
     - 6
     - 5
     - 4
     - 10
     - 4
   * - total
     - 418
     - 298
     - 356
     - 344
     - 682
     - 339

Of r30f's 131 links between roots, 87 run from core_clk into rx_clk, 38
from core_clk into spi_sclk, and 6 from the other roots. The rx_clk flops
still capture 0.068 ns late at fast (r30c's tree, which r30f shares). A
link between roots shares no clock path below the core_clk pad, so the
5% early and late derates apply to the whole of both trees, about 1.2 and
1.5 ns at fast, where a link inside one root shares all but its last
levels: by the r30c path above, that is about 0.14 ns of hold that only
the links between roots must pay. This is our reckoning from the
report, not a measurement. Ordering each chain by root removes these links
(run r28), at a cost to the transmit window that we did not explain.

The SRAM class moved between 23 and 150 buffers from one rebuild to the
next. In r30b to r30d and r30f the SRAMs' lead on the registers stayed
within 0.006 ns (0.415 to 0.421 ns at fast), and in r30e it was 0.399 ns. Most of them sit between the station registers and
the A_DIN and A_ADDR pins of SRAMs 0 and 2 (r30c: 42 on A_DIN, 35 on
A_ADDR). We did not find what moves them.

r30f's core setup at slow, +0.069 ns, is the lowest of these runs, where
its back end read +0.106 ns. The ECO aims at 0.1 ns on its own extraction,
and the 0.037 ns between the two was not traced.

Commits: ``flow/cts.tcl`` (the delay, r30c's code, which r30d to r30f
share), then ``flow/settings.tcl``, ``flow/corners.tcl`` and
``flow/handoff.tcl`` (the via resistance, r30f).
