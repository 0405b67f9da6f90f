r45: what the spare clusters cost release 1.4
=============================================

Release 1.4 (runs r43 and r44, the same final DEFs) differs from release
1.3 (run r41) only by the 29 spare clusters that ``flow/spares.tcl`` fixes
before global placement. Three figures moved: placed setup at slow, final
core setup at slow, and the hold buffers, most of them at the SRAM inputs.
We timed both layouts again from their DEFs, with the stage's own
parasitics, and traced each loss to its cause. Nothing was rebuilt.

Release 1.3's figures were read from the build of run r42, the rebuild
whose every figure equals r41's (``runs/r41_release.rst``), and release
1.4's from run r44's build. Where this note says r41 or r44 it means those
two layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - r41
     - r44
   * - placed setup at slow (ns), placement report
     - +0.051
     - -0.851
   * - final core setup at slow (ns), sign-off
     - +0.378
     - +0.046
   * - hold buffers, all / SRAM class
     - 78 / 40
     - 299 / 242

Placed setup
------------

The clusters split the solver. The -0.851 ns path runs from
``lane_q[1]`` to ``previous_q[93]`` through 19 cells, and the solver's
cells that it crosses stand 28 to 180 um from the west grid clusters
(grid_0_1, grid_0_2, grid_1_0) and the south rx pad cluster. It climbs
from y 580 to y 1,110 um and comes back to y 970 um. In r41 the same two
registers meet with +1.473 ns, on a path of 24 cells that stays west of
the column. Cell delay carries the loss: in r44 weak gates (nand2b_1,
o21ai_1, nand3_1, nand2_2) drive 0.05 to 0.11 pF of wire each, and four of
them take 0.58 to 0.79 ns apiece. The wire delays themselves stay small.

.. list-table:: lane_q[1] to previous_q[93], 3_3_place, slow, placement estimates, ideal clocks (ns)
   :header-rows: 1

   * - term
     - r41
     - r44
     - r41 worst of the solver (scalar_q[6] to b_offset_q)
   * - clock to Q
     - 0.362
     - 0.409
     - 0.773
   * - cells (count)
     - 4.749 (24)
     - 6.775 (19)
     - 5.640 (31)
   * - wires to the input pins
     - 0.125
     - 0.176
     - 0.076
   * - wire capacitance on the path (pF)
     - 0.396
     - 0.502
     - -
   * - setup time
     - 0.340
     - 0.541
     - 0.508
   * - uncertainty
     - 0.250
     - 0.250
     - 0.250
   * - slack
     - +1.473
     - -0.851
     - +0.051

The solver's cells are its 2,906 registers (instances named
``u_core.u_solver.*``) and the logic cells that both reach one of them and
are reached from one of them with no register between, 15,678 in r41 and
15,523 in r44. The cone catches a few shared cells far off, so the full
box spans the core in y. The box of the middle 90% in x and in y is given
beside it. The wire length is the half-perimeter over pin centres of every
net whose pins all lie on those cells.

.. list-table:: the solver at 3_3_place
   :header-rows: 1

   * - figure
     - r41
     - r44
   * - internal nets, HPWL (um)
     - 18,118, 1,166,324
     - 17,960, 1,198,379 (+2.7%)
   * - box of all cells (um)
     - 825 x 1,879
     - 805 x 1,882
   * - box of the middle 90% (um)
     - 654 x 1,659, x 396 to 1,051
     - 597 x 1,663, x 399 to 996
   * - centroid (um)
     - 615, 1,332
     - 623, 1,188
   * - mean distance from the centroid (um)
     - 581
     - 608
   * - spare clusters inside the middle box
     - none
     - 14: grid_0_0 to grid_0_5, grid_1_0, grid_1_4, grid_1_5, the three
       channels, both rx pad clusters

.. image:: r45_solver.png

The picture shows the solver's logic (blue) and registers (dark blue) in
both layouts, the middle box (green), the SRAMs (grey) and in r44 the
clusters (red, drawn eight times their row height). The whole west grid
column and grid_1_0 stand inside the solver's band. The solver moved
144 um south and squeezed 57 um narrower, and its cells spread 27 um
further from their centre.

Final setup
-----------

On sign-off's slow SPEF the +0.046 ns path of r44 runs from
``g_slot[4].slot_q[12]`` to ``previous_q[44]``. In r41 the same pair
meets with +1.121 ns, and the worst core path there is ``previous_q[33]``
to ``b_previous_q`` at +0.378 ns. The launching register stands 401 um
further north in r44 (608, 1,533 um against 672, 1,132 um), 132 um from
grid_0_3, and its Q net carries 0.092 pF where r41's carries 0.004 pF. The
rest is the same logic, resized. The pair that repair remapped in r44
(remap12847, remap12848) takes 0.89 ns more than r41's two gates, and the
last two gates take 0.51 ns more, while the second inverter takes 0.98 ns
less.

.. list-table:: slot_q[12] to previous_q[44], 6_final, sign-off's slow SPEF (ns)
   :header-rows: 1

   * - term
     - r41
     - r44
   * - launch clock latency
     - 2.186
     - 2.387
   * - clock to Q
     - 0.359
     - 0.712
   * - cells (11)
     - 4.973
     - 5.688
   * - wires to the input pins
     - 0.078
     - 0.051
   * - data arrival
     - 7.596
     - 8.838
   * - capture clock latency
     - 2.040
     - 2.189
   * - uncertainty
     - -0.250
     - -0.250
   * - CRPR
     - +0.052
     - +0.117
   * - setup time
     - 0.423
     - 0.472
   * - slack
     - +1.121
     - +0.046

The data arrives 1.242 ns later: 0.201 ns from the launch clock, 0.353 ns
from clock to Q and 0.715 ns from the cells, less 0.027 ns of wire. The
capture clock gives back 0.149 ns and CRPR 0.065 ns, and the setup time
takes 0.049 ns more, so 1.075 ns is lost.

SRAM input hold
---------------

The SRAM class grew from 40 to 242 buffers, almost all on the data and
address pins. No cluster caused it through the write stations. The
routed SRAM clock branch lost 0.15 ns of its lead over the stations at
the fast corner, and at the fast corner the address and data pins now sit
below the repair's 0.1 ns SRAM margin.

.. list-table:: hold buffers by the SRAM pin class that each one reaches
   :header-rows: 1

   * - class
     - r41, 4_1_cts
     - r41, 6_final
     - r44, 4_1_cts
     - r44, 6_final
   * - A_DIN
     - 0
     - 20
     - 2
     - 183
   * - A_ADDR
     - 1
     - 20
     - 11
     - 53
   * - A_REN, A_WEN, A_MEN
     - 0
     - 0
     - 0
     - 3, 2, 1
   * - not at an SRAM
     - 33
     - 38
     - 39
     - 57
   * - all
     - 34
     - 78
     - 52
     - 299

A_BM and the BIST inputs are tied and untimed (660 pins). Every timed
SRAM input is launched by a station register of its buffer
(``station_addr``, ``station_wdata``, ``station_enable``,
``station_write``, ``station_read``), directly in r41 and through hold
buffers and a few repair buffers in r44. The same register launches each
pin in both layouts.

.. list-table:: medians per pin class at the fast corner (ns), launch and capture at the register's and SRAM's clock pins
   :header-rows: 1

   * - class, layout
     - hold slack, worst / median
     - SRAM hold time
     - station clock
     - SRAM clock
     - clock to Q
     - wire
     - hold buffers
   * - A_ADDR, r41 4_1_cts
     - 0.213 / 0.341
     - 0.298
     - 1.404
     - 0.793
     - 0.152
     - 0.001
     - 0
   * - A_ADDR, r44 4_1_cts
     - 0.269 / 0.389
     - 0.292
     - 1.433
     - 0.890
     - 0.162
     - 0.001
     - 0
   * - A_DIN, r41 4_1_cts
     - 0.166 / 0.385
     - 0.278
     - 1.401
     - 0.793
     - 0.171
     - 0.001
     - 0
   * - A_DIN, r44 4_1_cts
     - 0.206 / 0.341
     - 0.300
     - 1.419
     - 0.890
     - 0.171
     - 0.001
     - 0
   * - A_ADDR, r41 6_final
     - 0.123 / 0.195
     - 0.304
     - 0.882
     - 0.503
     - 0.150
     - 0.001
     - 0
   * - A_ADDR, r44 6_final
     - 0.163 / 0.381
     - 0.294
     - 0.939
     - 0.709
     - 0.240
     - 0.036
     - 0.145
   * - A_DIN, r41 6_final
     - 0.117 / 0.199
     - 0.292
     - 0.878
     - 0.503
     - 0.158
     - 0.001
     - 0
   * - A_DIN, r44 6_final
     - 0.121 / 0.239
     - 0.312
     - 0.951
     - 0.709
     - 0.163
     - 0.005
     - 0.188
   * - enables (MEN, WEN, REN), r41 6_final
     - 0.256 / 0.316
     - 0.156 to 0.167
     - 0.88
     - 0.503
     - 0.14
     - 0.001
     - 0
   * - enables, r44 6_final
     - 0.135 / 0.201 to 0.288
     - 0.152 to 0.160
     - 0.93 to 0.97
     - 0.709
     - 0.14 to 0.16
     - 0.001 to 0.004
     - 0 to 0.073

The 4_1_cts rows are openroad's placement estimates on the tree stage's
DEF, after that stage's repair, and read the clocks 0.3 to 0.5 ns later
than sign-off's SPEF does. Compare them with each other only. The 6_final rows are
on sign-off's fast SPEF, with the hold buffers in place.

The lead of the SRAM clock over its write stations (station clock less
SRAM clock) fell as follows:

.. list-table:: lead at the stations (ns)
   :header-rows: 1

   * - where
     - r41
     - r44
   * - fast, 4_1_cts, placement estimates
     - 0.61
     - 0.53
   * - fast, 6_final, sign-off SPEF
     - 0.38
     - 0.23
   * - slow, 6_final, sign-off SPEF
     - 1.18
     - 1.00

Without its hold buffers an r44 data pin would read about 0.24 - 0.19 =
0.05 ns at fast against the repair's 0.10 ns SRAM margin, which is why
nearly every A_DIN pin got one. In r41 the same pins read about 0.20 ns,
and only the worst needed buffers. Most of the loss lies on the SRAM side.
The SRAM clock arrives 0.206 ns later at fast and 0.357 ns later at slow,
while the stations' clock arrives 0.06 to 0.07 ns later at fast and 0.17
to 0.21 ns later at slow. The tree stage's report (``4_1_cts.clocks.rpt``)
shows the start of it. The registers' tree ends 0.182 ns later at slow in
r44 (2.250 against 2.068 ns), and the SRAM balance therefore puts two
buf_2 wait cells (``core_clk_wait``) in front of the SRAM head, where r41
needed none (``core_clk_wait: 2 cells, -0.006 ns left``). The balance
holds the lead at the registers' mean at slow (0.993 and 1.032 ns), but at
fast it ends 0.451 ns in r44 against 0.469 ns. The stage logs then show
the routed parasitics taking more. The worst SRAM input hold at fast
falls from +0.100 ns after the tree stage to -0.080 ns at the start of
global route in r44, where r41 went from +0.130 to +0.020 ns::

   r41 5_1_grt:  fast  SRAM input hold 0.020 ...
                 [INFO RSZ-0046] Found 34 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 41 hold buffers.
   r44 5_1_grt:  fast  SRAM input hold -0.080 ...
                 [INFO RSZ-0046] Found 73 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 243 hold buffers.

The SRAM clock branch itself is the same in both layouts. The same
buffers (clkbuf_0 at 683, 1,283 um, one level of buf_2 and buf_4, a leaf
of buf_8 or buf_16 per SRAM) stand within 26 um of their r41 places and
drive nets of the same half-perimeter within 12 um. The wait cells stand
beside the head. We did not find where the routed branch takes its
further 0.1 ns at fast.

The channel clusters stand in the middle of each channel (x 865 to 949 um,
one row at y 1,493, 1,145 and 798 um). The address and enable stations sit
a median 11 to 24 um from their channel's cluster, and the write-data
stations, which run the channel's length, 90 to 103 um from it. Against
r41 the stations moved by a median 10 to 38 um. Their distance to their
pins changed by -25 to +17 um (median 36 to 56 um in both), and the wire
delay into the pins stays at 0.001 to 0.005 ns apart from the hold
buffers' own wires. The clusters pushed the stations a little, and added
no wire that hold could feel.

Budget of the address and data pins, on the figures above:

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - SRAM lead over the registers' mean, tree stage (slow / fast)
     - 1.032 / 0.469 ns in r41, 0.993 / 0.451 ns in r44
   * - SRAM lead over the write stations, sign-off SPEF (slow / fast)
     - 1.18 / 0.38 ns in r41, 1.00 / 0.23 ns in r44
   * - SRAM hold time, A_ADDR and A_DIN, Liberty at the fastest slews
     - slow 0.85 (ADDR) and 0.91 (DIN), fast 0.34 and 0.36 ns
   * - SRAM hold time, the same pins, as timed at fast
     - 0.29 to 0.31 ns
   * - SRAM hold time, enables, Liberty at the fastest slews
     - slow 0.37 to 0.42, fast 0.16 to 0.19 ns
   * - station clock to Q, fast
     - 0.15 to 0.17 ns
   * - wire into the pin, fast
     - 0.001 to 0.005 ns
   * - hold uncertainty (in the slack), repair's SRAM margin
     - 0.05 ns, 0.10 ns
   * - setup slack into the SRAM inputs at slow, worst (r41 / r44)
     - A_ADDR 4.348 / 3.971, A_DIN 5.489 / 4.382, A_MEN 4.942 / 3.610 ns

The setup slack into the SRAM inputs at slow is at least 3.6 ns in r44,
so the lead could grow by that much before those paths lose setup. A
larger lead only widens the read paths, since it launches the SRAM's data
earlier.

Release 1.2 to 1.3
------------------

The class grew from 27 buffers (r36) to 40 (r41). The lead setting did not
change. Between commits b7c5372 and 1f1c791 ``flow/cts.tcl`` gained the
tx_clk spine and chains, and ``flow/settings.tcl`` the scan heads and the
tx pad registers' cells. ``sram_lead``, the SRAM balance, the margins in
``flow/corners.tcl`` and the hold options of the back end are unchanged.

No build folder of r36 or r38 was found. A build of release 1.2's layout
stands in the machine's build cache, in a folder named after run r37, and
its
placement (-0.301 ns, TNS -6.035 ns, hold -0.442 ns) and final 115 hold
buffers (27 at the SRAM inputs, all on A_ADDR) equal r36's and r38's
figures. Which run made it is not recorded, so its figures below are
marked "release 1.2 build".

- In the release 1.2 build the tree stage already repaired the SRAM
  inputs. Its estimates read the stations' lead at fast at 0.34 to
  0.37 ns, and 24 of the 27 buffers came in there. Global route added 3.
- In r41 the tree stage read a lead of 0.61 ns at the stations and added
  one buffer. Global route then read the SRAM inputs at +0.020 ns and
  added 44 hold buffers, and the class ended at 40, 20 of them on A_DIN.
- On sign-off's fast SPEF release 1.2's data pins meet with a worst of
  0.105 ns and no buffer, at a lead of 0.29 ns over the stations. r41's
  read 0.117 ns at 0.38 ns with 20 buffers.

So release 1.3 has the larger routed lead and still more buffers. Its
buffers were placed on global route's parasitics, which read the inputs
about 0.1 ns worse than the tree stage's estimate did, where release 1.2
had been repaired on that estimate. Whether all 20 A_DIN buffers of r41
are still needed on sign-off's SPEF was not measured (``HOLD_SPEF`` of
``scripts/hold_buffers.tcl`` answers it).

Conclusion
----------

- The placed and final setup losses are the solver's. Fourteen clusters
  stand inside its band, and its nets grew 2.7% in length. Clusters placed
  after global placement in free whitespace, or a grid that skips a unit's
  band of critical paths (here the whole west column and grid_1_0), would
  not split it. The north and east grid points, the tx pad clusters and
  the register and drain sites stand outside the solver and cost nothing
  here.
- The channel clusters cost no wire. Keeping clusters out of the channel
  fences and off the write and read buses still costs nothing and leaves
  the stations' room alone.
- The SRAM class follows the lead at the stations at fast, 0.38 ns in r41
  and 0.23 ns in r44. Restoring r41's 0.38 ns at fast would take about
  0.15 ns more lead there, and at the tree stage's fast-to-slow ratio of
  0.45 about 0.33 ns more at slow, so ``sram_lead`` near 1.35 ns. The SRAM
  inputs' setup slack at slow (at least 3.6 ns) pays for that with no
  setup loss, since those paths are then 3.3 ns clear. That figure is an
  estimate from this note's numbers, and no layout was built with it.
- A lead that holds at fast, and not only at slow, would end the
  dependence on the registers' depth. The balance in ``flow/cts.tcl`` sets
  the lead at slow only.

Commands
--------

Each run was pinned to one of cores 12 to 14, one thread, from the
repository root. The placed step, for each layout, with the r41 or r44
build in ``BUILD``::

   SPARE_STEP=placed SPARE_RUN=r44 SPARE_DEF=$BUILD/flow/main/3_3_place.def \
     SPARE_OUT=$OUT SPARE_PATH='u_core.u_solver.lane_q[1]$_DFFE_PN0P_/CLK u_core.u_solver.previous_q[93]$_DFF_P_/D' \
     taskset -c 13 openroad -no_splash -threads 1 -exit scripts/spare_cost.tcl

The timed step on 4_1_cts (fast, no SPEF) and on 6_final (slow and fast,
with sign-off's SPEF from ``signoff/rsd_chip/parasitics``), with
``SPARE_PATH='u_core.u_solver.g_slot[4].slot_q[12]$_DFF_P_/CLK
u_core.u_solver.previous_q[44]$_DFF_P_/D'``::

   SPARE_STEP=timed SPARE_RUN=r44 SPARE_DEF=$BUILD/backend/main/6_final.def \
     SPARE_SPEF=$BUILD/signoff/rsd_chip/parasitics/fast_1p32V_m40C.spef SPARE_CORNER=fast \
     SPARE_OUT=$OUT/6_final SPARE_PATH=... \
     taskset -c 14 openroad -no_splash -threads 1 -exit scripts/spare_cost.tcl

The tables and picture::

   python3 scripts/spare_cost.py sram $OUT/6_final/r41.timed.fast.sram.tsv $OUT/6_final/r44.timed.fast.sram.tsv
   python3 scripts/spare_cost.py buffers $OUT/6_final/r41.timed.hold_buffers.tsv $OUT/6_final/r44.timed.hold_buffers.tsv
   python3 scripts/spare_cost.py picture $OUT $R41/flow/main/3_3_place.def $R44/flow/main/3_3_place.def runs/r45_solver.png

A placed step takes 30 s, a 4_1_cts step 90 s, a 6_final step with SPEF
about 4 minutes. The placed step gave -0.851 ns and +0.051 ns, the figures
of the placement reports, and the 6_final slow step +0.046 ns and +0.378
ns, sign-off's. The 6_final steps count 78 and 299 hold buffers, as the
survey does.

Not measured
------------

- Where the routed SRAM branch takes its further 0.1 ns at fast in r44.
  The branch's cells and net lengths match r41's, and the branch's
  per-net delays were not compared.
- Why the registers' tree ends 0.18 ns later at slow in r44. The tree
  was not traced against the clusters.
- The SRAM hold times at slow as timed. The Liberty values above are at the
  fastest slews, and no slow hold run was made.
- Hold at the SRAM inputs without the buffers, on sign-off's SPEF. The
  "without" figures above subtract the buffers' cell delays, which leaves
  the change in load on the station's output uncounted.
- Global route's own parasitics, which the router does not write to the
  DEF. The grt figures are the back-end log's.
- Whether r41's 20 A_DIN buffers are needed on sign-off's SPEF.
- The scripts were not run on a bad input. ``scripts/spare_cost.tcl`` stops on
  an unset variable, a missing file, a path that is not timed and a layout
  without six SRAMs, but none of these stops was tried.
