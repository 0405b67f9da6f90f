r08: the rx_clk tree by unit, the board's edges and the tx window
================================================================

This run keeps the pad registers of r07 and changes the clock tree and the
board constraints. It went through placement and the whole back end to a
routed, extracted layout, and through the timing checks of sign-off
(``signoff run ... --only timing``, on a copy of the configuration that
names this run's files). The back end ran three times on the same
placement, and each pass was judged by sign-off's timing checks.

Changes
-------

- ``flow/cts.tcl`` gives rx_clk four branches below the mux at the west end
  of channel 1. The rx pad registers, the rest of the receive unit
  (framing, the input FIFO's write side) and the transmit unit (slot
  timers, the output FIFO's read side) hang on one trunk buffer; the
  inverter that clocks the tx registers has its own buffer at the east end
  of the channel. Units are found by name and pad registers by their D net,
  not by the side of the column, so the input FIFO north of the column now
  hangs on the west branch.
- Sign-off holds every register on a port path within 0.5 ns of the mean
  arrival of all the clock's registers, at every corner. The tx registers
  launch on the falling edge, which leaves the rx_clk pad 0.68 to 1.14 ns
  after the board's edge at the slow corner, against 0.14 ns for the rising
  one. With only the pad registers' branch delayed (second pass), the tx
  registers still stood 0.70 ns after the mean; in the first pass, without
  any delay, 0.74 ns. The trunk of the other branches is now delayed until
  the tx registers meet their mean at the slow corner, and the pad
  registers' branch then meets it too.
- tx_clk leaves the tree at the input of that inverter, so that it shares
  the tx registers' clock path to there. The chain is still chosen where the
  worse of setup and hold over both corners is best.
- ``constraints/common.sdc``: the board's edges of 0.2 to 0.8 ns are taken
  as 10% to 90% times at the pads, which is how the pad library counts, and
  are given in the core library's 20% to 80% measure that the timer reads
  the SDC in (0.15 and 0.6 ns). Given as 0.8 ns, they reached the pad pins
  as 1.07 to 1.09 ns, over the 1.0 ns limit.

Results
-------

Worst slack and total negative slack in ns after routing and extraction,
from ``6_final.rpt``:

.. list-table::
   :header-rows: 1

   * - scene
     - main setup / hold
     - r06 setup / hold
     - r08 setup (TNS) / hold (TNS)
   * - func, slow
     - -0.061 / -0.988
     - -0.212 / -0.916
     - +0.195 / -0.590 (-10.17)
   * - func, fast
     - -0.407 / +0.091
     - -0.477 / +0.105
     - -0.219 (-3.73) / +0.100
   * - shift, slow
     - -4.619 / +0.325
     - +3.201 / +0.321
     - +1.355 / +0.318
   * - shift, fast
     - -0.194 / +0.091
     - +3.815 / +0.105
     - +3.755 / +0.100

In the flow every negative slack of r08 is on the 19 tx outputs. Sign-off's
timing checks::

    fail setup/func/slow_1p08V_125C: -0.071367 ns (at least 0), u_core.u_solver.previous_q[42]$_DFF_P_/Q to u_core.u_solver.a_previous_q[5]$_DFF_PN0_/D; 6 of 18378 endpoints miss
    fail output_hold/func/slow_1p08V_125C: -0.52548 ns (at least 0), u_core.u_tx.tx_sog$_DFF_NN0_/Q to tx_sog; 19 of 21 endpoints miss
    fail output_setup/func/fast_1p32V_m40C: -0.20447 ns (at least 0), u_core.u_tx.tx_data[1]$_DFF_NN0_/Q to tx_data[1]; 19 of 21 endpoints miss
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed

The solver path reads +0.195 ns in the flow, whose extraction is nominal,
and -0.071 ns in sign-off, which takes the slow corner's capacitance 12%
higher. The same path met in the second pass (+0.459 ns in the flow, no
core miss in sign-off); it goes through a rebuffer that drives 200 fF.

.. list-table::
   :header-rows: 1

   * - interface figure
     - main
     - r08
   * - tx_clk at its pin, slow / fast (ns after rx_clk)
     - 10.04-10.92 / 4.32-4.70
     - 9.85-10.68 / 4.25-4.60
   * - outputs change after tx_clk, slow / fast (needed 1.55-4.25)
     - 0.57-3.21 / 2.92-4.55
     - 0.96-3.24 / 3.07-4.47
   * - spread of the outputs' late arrivals, slow / fast
     - 0.45 / 0.19
     - 0.13 / 0.06
   * - worst rx input setup, slow
     -
     - +1.44 (rx_data[5])
   * - chain heads' scan inputs, func
     - -0.41
     - cut (exactly 8 paths)
   * - rx_clk mean arrival, slow: pad registers / tx registers / others
     -
     - 2.580 / 2.564 / 2.597
   * - the same, fast
     -
     - 1.158 / 1.300 / 1.184
   * - input pad slew, slow
     - 1.09
     - 0.82
   * - hold buffers (clock tree, global route, ECO)
     - 1,050
     - 1,513 (585, 299, 629)

The window figures of ``main`` come from the same timing session as r08's,
on its ``6_final`` with the constraints it was built with. The forwarding
chain is eight sg13g2_dlygate4sd3_1, a dlygate4sd1 and a buf_2 before the
buf_8 that drives the pad; the trunk delay is a dlygate4sd3 and two buf_2.
Detailed routing and the ECO left no violation, and the antenna check found
none.

The trunk delay holds the rx_clk registers 0.97 ns behind the core_clk
registers in shift mode (3.078 against 2.111 ns at the slow corner), and
the timer keeps the hold checks of the D pins there too. That took about
270 more hold buffers at the clock tree than the second pass, most of them
on crossing paths into the transmit and receive units.

Why no chain passes both corners
--------------------------------

The tx registers launch half a period after the rising edge, and the
formatter wants the data 1.0 to 5.0 ns after tx_clk (1.55 to 4.25 ns with
the duty cycle and uncertainty), so tx_clk must lag the data launch by a
nearly fixed time at both corners, while any chain of cells lags 2.3 times
more at the slow corner. A sweep of the chain on this run's clock-tree
database (placement parasitics, sg13g2_dlygate4sd3_1 only):

.. list-table::
   :header-rows: 1

   * - cells
     - slow setup / hold
     - fast setup / hold
   * - 6
     - -0.50 / +1.06
     - -0.88 / +2.24
   * - 7
     - +0.04 / +0.47
     - -0.65 / +1.98
   * - 8
     - +0.57 / -0.12
     - -0.42 / +1.72
   * - 9
     - +1.10 / -0.71
     - -0.19 / +1.47
   * - 10
     - +1.63 / -1.30
     - +0.05 / +1.21

The slow corner passes with seven cells and the fast one needs ten. Slow
hold plus 2.3 times fast setup stays between -0.85 and -1.25 ns for every
length, and it must reach zero. The window left at the pins is 0.43 ns wide
at the slow corner and 1.30 ns at the fast one. Of the 2.7 ns at the slow
corner, the tx_clk edge takes 0.83 ns between its early and late arrival
(5% derates over 10 ns of clock path; only about 0.1 ns comes back as clock
reconvergence, because launch and capture take opposite edges of rx_clk),
and the outputs take 1.45 ns (derates, about 0.46 ns from the rx_clk pad's
falling delay over the board's edge range, and about 0.3 ns between the
output pad's rising and falling delays).

With all 21 transmit pads swapped for sg13g2_IOPadOut30mA in a copy of the
same database, slow hold moved by +0.03 ns and fast setup not at all: into
8 pF its delay is within 0.05 ns of the 16 mA pad's, and only its edge is
faster. It is not the fix.

From the sweep, a change that gives both checks 0.34 ns closes the window
with no margin, and 0.44 ns leaves 0.1 ns on each. A change to the setup
side alone needs 0.47 ns. The smallest ones lie in the interface timing,
which is the customer's: an rx_clk duty cycle of 50 +/- 1.5% instead of
45% to 55% (0.35 ns on both checks), or 0.5 ns less output setup for the
formatter (5.0 to 4.5 ns). Faster rx_clk edges (at most 0.3 ns) give about
0.27 ns of fast setup and could share the load with a smaller duty-cycle
change. No target was changed here.

Still open
----------

- The tx outputs, as above.
- The solver path at the slow corner in sign-off (-0.071 ns), which the
  flow reads 0.27 ns better.
- The chain is chosen at the clock tree. Routing moved slow hold by -0.15 ns
  and fast setup by +0.08 ns, so the routed result is about 0.2 ns off
  balance.
- Sign-off's electrical check fails on the output pads' bond pad pins
  (``IO_BOND_u_pad_*/pad``) and ports, which ``[[timing.macro_pin]]`` does
  not name, and on 159 pins at the slow corner: 105 on the tie-high net of
  the reset-less registers' RESET_B pins, 32 on the scan_en tree (both
  constant in both modes) and 22 on data nets, all from its higher RC.
- The ECO pads hold ends that meet narrowly (629 buffers here) whenever it
  runs, which it does while the tx outputs miss.
- The scan shift check ran on the placed netlist (3_3_place) and passed; the
  final netlist was not simulated.
