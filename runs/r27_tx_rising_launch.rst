r27: the best transmit structure of the feasibility table, laid out
==================================================================

The feasibility table in ``doc/timing.rst`` finds no chain length that
meets the transmit window with today's falling-edge launch, and a margin of
about 0.1 ns at both corners for a rising launch with the offset on each
data path. This run lays out the best of those that keep the test muxes in
place (table row "(a) rising launch, chain and mux on each data path, buf_8
pad drivers, tx_clk from the leaf level", 0.118 ns at its best chain of
3.54 ns at slow) and times it with sign-off.

Structure
---------

Commit 4d93ea5, kept in the history of ``main`` without its changes:

- ``rtl/rsd_tx.sv``: the tx pad registers launch on the rising edge of
  rx_clk and take the place of the stage registers, so the latency stays
  2,056. All eleven bench runs of the time pass with it. The tx monitor
  now fails any change of the outputs away from a rising rx_clk edge, and
  that check fails on the falling-edge RTL (``test=workload``, "tx outputs
  changed away from a rising edge of rx_clk").
- ``flow/cts.tcl``: tx_clk leaves the tx registers' tree at the last buffer
  that all 19 share (``clkbuf_0_rx_clk_tx``), through a copy of the leaf
  buffer (buf_16) and a buf_8 beside the pad. Each output gets a buf_8
  beside its pad and delay cells between its register and its mux, added
  one at a time until its setup and hold slacks over both corners meet.
- ``constraints/func.sdc``: the 0.5 ns duty-cycle uncertainty of the
  half-cycle paths and the cut of rx_data to the falling-edge chain heads
  are gone, since no falling-edge flop is left.

Results
-------

``make place`` and ``make backend-final`` in a build folder of its own,
then ``signoff run --only parasitics,slack,electrical``. The other checks
were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (falling launch)
     - r27 (rising launch)
   * - output setup at slow (ns)
     - +1.044
     - -0.145 (tx_data[12]), 15 of 19 outputs
   * - output hold at fast (ns)
     - +1.547
     - -0.138 (tx_data[15]), 1 output
   * - output hold at slow (ns)
     - -0.546 (tx_sog)
     - met
   * - output setup at fast (ns)
     - -0.199 (tx_data[15])
     - met
   * - shift hold at slow (ns)
     - met
     - -0.757 (rx_data[1] to a solver flop's SCD), 6 endpoints
   * - placed setup at slow, WNS (ns)
     - -0.301
     - +0.361
   * - registers after synthesis
     - 9,034
     - 9,015

The worst setup path at slow shows where the table's margin went:

.. code-block:: text

   0.3467    2.2188 v u_core.u_tx.tx_data[12]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.6414    2.8602 v tx_data_12_delay_012157/X (sg13g2_dlygate4sd3_1)
   ...       (six dlygate4sd3_1, 3.86 ns)
   0.2360    6.3102 v u_core.g_tx_data_hold[12].u_test_mux.u_cell/X (sg13g2_mux2_1)
   0.1660    6.4761 v tx_data_12_drive12125/X (sg13g2_buf_8)
   3.9188   10.3949 v u_pad_tx_data_12.u_pad/pad (sg13g2_IOPadOut16mA)
   ...
   0.1242   11.5010 ^ tx_clk_leaf/X (sg13g2_buf_16)
   0.1047   11.6057 ^ tx_clk_drive/X (sg13g2_buf_8)
   3.7249   15.3306 ^ u_pad_tx_clk.u_pad/pad (sg13g2_IOPadOut16mA)
            -0.1449   slack (VIOLATED)

About 8.5 ns of the data path and 4.0 ns of the clock path lie after the
tap, and the 5% derates on both take 0.6 ns of the window at slow. The
registers' own tree below the tap (two levels, 0.32 ns) is longer than the
forwarding path's (0.23 ns), which the table did not have. Setup at slow
and hold at fast miss by 0.28 ns together, so no chain length meets both.

The scan inputs now reach rising-edge chain heads (solver flops here), and
shift-mode hold fails by 0.757 ns, since the falling-edge tx registers that
used to head the chains gave them half a cycle.

Decision
--------

The structure misses the window by less than the falling launch (0.145 ns
against 0.546 ns), but it still misses, it breaks shift hold, and its
review (``doc/design_review.rst``, rows T1 to T15) left findings open.
``main`` keeps the falling launch, and the transmit window stays in
``signoff/pending``. A next attempt would shorten the path after the tap:
the registers on the tap's own net, a chain of fewer, larger steps, and the
scan-out selection ahead of the pad registers (table row (a)+(b), 0.119 ns).
