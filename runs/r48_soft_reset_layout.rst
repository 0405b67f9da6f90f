r48: release 1.7's layout, the soft reset and spi_cs_n's timing
================================================================

Run r48 is the working build of release 1.7. Its RTL asserts the soft
reset of the rx_clk domain on the reset pins of the domain's synchronizer
(``doc/specification.rst``, Resets), and its constraints time spi_cs_n
against spi_sclk. Each sub-run went from synthesis, or from the tree stage,
to the final layout, and was then timed by sign-off
(``--only parasitics,slack,electrical,clocks``, crossings from r48b on).

spi_cs_n's constraint
---------------------

The first form gave spi_cs_n an input delay of 0 to 20 ns against
spi_sclk beside its zero delay against core_clk. Synthesis then missed
core_clk by 13.59 ns and placement read -14.215 ns: the late input delay
counts into every bound from the pin, and the paths into the core_clk
synchronizer are bounded to 7.299 ns. The run was stopped in the tree
stage. A false path from spi_sclk through spi_cs_n into core_clk took
those paths out, but the early sign-off then failed twice::

   fail crossings/func: spi_sclk to core_clk: no bound on the paths to u_core.u_spi.u_cs_sync.stage$_DFF_PN0_/D
   fail paths: 1 of 20 exceptions match no path in any mode: set_false_path at constraints/func.sdc:68

The constraint that stands gives spi_cs_n only the early delay against
spi_sclk (0 ns), which times removal at the frame registers and hold
through the frame clear, while recovery keeps the 7.299 ns bound from the
pin. The early sign-off on the stitched layout passed with it.

The frame clear reaches the holding registers' D pins through the frame
registers' clear-to-Q arcs. Neither sign-off's timing nor the router's
follows those arcs, so ``scripts/frame_clear.tcl`` reads the hold with the
arcs enabled on sign-off's extraction. At placement, with the clock tree
not yet built, it read -0.090 ns at fast. After routing it read +0.367 ns
(r48a) and +0.411 ns (r48c), with the spi_sclk tree at 0.51 ns at fast, so
no delay was added to the frame reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core setup, slow
     - tx setup slow / hold fast
     - hold
     - result
   * - r48a
     - the RTL change, spi_cs_n early delay against spi_sclk (the tree
       stage read the first form of the constraint, the later stages the
       one that stands)
     - +0.348
     - +0.223 / +0.081
     - +0.074
     - frame clear +1.102 / +0.367 ns (slow / fast)
   * - r48b
     - r48a from synthesis on the final constraints (36,929 cells)
     - +0.406
     - +0.231 / +0.069
     - +0.094
     - tx_sog's hold misses the +0.07 ns target; removal at the frame
       registers +0.804 / +0.280 ns; crossings 17 of 17
   * - r48c
     - tx chains centred on the targets' margins (flow/tx_chains.tcl,
       flow/cts.tcl)
     - +0.406
     - +0.170 / +0.099
     - +0.094
     - every target met; frame clear +1.248 / +0.411 ns; 20 hold buffers
       (rx pad 18, other 2)

Placed setup was +0.312 ns (r48a's synthesis) and +0.287 ns (r48b, r48c),
against the -0.365 ns bound.

The tx chains
-------------

The routed stage centred each chain where setup at slow equals 2.6 times
hold at fast. With a range of about 0.47 ns that puts hold near 0.09 ns,
0.02 ns above the +0.07 ns target, and setup near 0.24 ns. tx_sog's chain
did not settle in r48b: the stage's pair edits (a dlygate4sd2_1 added and
a cell swapped, estimated at -0.04 ns) moved it by +0.075 ns, back and
forth in each round, and it stopped 0.040 ns from its centre::

   round 3 tx_sog   cells  7  setup slow   0.277  hold fast   0.078  width   0.479  to middle   0.037
   round 4 tx_sog   cells  8  setup slow   0.273  hold fast   0.074  width   0.467  to middle   0.040

Sign-off read its hold as +0.069 ns. Both checks have the same target, so
the centre is now where the setup margin equals 2.6 times the hold margin,
both counted from +0.07 ns. That moves hold to about 0.11 ns and setup to
about 0.18 ns. In r48c 13 chains stood further than the 0.03 ns tolerance
from that centre at round 0, 9 at round 1, 1 at round 2 and none at round
3, the worst then 0.029 ns (tx_data[13]). The first start of r48c stopped in the routed stage on a
buf_2 that the tree stage had put in tx_data[8]'s chain, which the routed
stage cannot edit, so the tree stage now builds chains of the same four
cells.

Why a pair edit can move a chain twice as far as its estimate, and the
other way, was not traced. The rounds time every edit again, so it costs
rounds, not the result, as long as they converge.

Not run here
------------

The whole sign-off, the project's checks and the release bars ran on a
clean clone in runs r49 and r50 (``runs/r50_release.rst``).
