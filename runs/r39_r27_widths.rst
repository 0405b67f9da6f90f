r39: run r27 rebuilt, and the width of its window on each output
================================================================

Run r27 laid out a rising launch with a delay chain and the test mux on
each data path, and signed off at -0.145 ns output setup at slow
(tx_data[12]) and -0.138 ns output hold at fast (tx_data[15]). Its record
read the two misses together as "no chain length meets both". This run
rebuilt r27 and measured each output on its own.

Commit 4d93ea5 was cloned into a build folder of its own, with ``make
place`` (8 threads) and ``make backend-final`` (6 threads), pinned to four
cores, then ``signoff run signoff/rsd_chip.toml --only parasitics,slack``
on its own output folder. Every figure of r27's record came out the same:
-0.14489 ns on tx_data[12], -0.13763 ns on tx_data[15], shift hold
-0.757 ns, placed WNS +0.361 ns and 9,015 registers. The tx paths that
sign-off's reports leave out (they hold five paths a group) were taken from
a timer session on sign-off's own database and SPEF, which matched all 76
tx output slacks of sign-off's per-endpoint records.

Width of each output
--------------------

For an output with setup slack S at slow and hold slack H at fast, the
range of chain delay that meets both checks is W = S + r H wide
(``doc/timing.rst``). The chain cells' ratio r, measured on the
dlygate4sd3_1 cells of the same outputs' setup and hold paths, is 2.65
(2.638 to 2.663).

.. list-table::
   :header-rows: 1

   * - output
     - S (ns)
     - H (ns)
     - W (ns)
     - chain
   * - tx_data[0]
     - +0.124
     - +0.123
     - +0.450
     - 5 sd3, sd1, buf_2
   * - tx_data[1]
     - +0.119
     - +0.123
     - +0.445
     - 5 sd3, sd1, buf_2
   * - tx_data[2]
     - +0.175
     - +0.096
     - +0.430
     - 5 sd3, sd1
   * - tx_data[3] to [14], tx_valid, tx_sog, tx_uncorrectable
     - -0.145 to -0.091
     - +0.212 to +0.230
     - +0.451 to +0.474
     - 6 sd3
   * - tx_data[15]
     - +0.645
     - -0.138
     - +0.280
     - 4 sd3

W is positive on every output, with a mean of +0.450 ns. No single output
lacks a chain that meets both checks. Fifteen outputs have a sixth
dlygate4sd3_1 too many and miss setup, and one has a cell too few and
misses hold.

Gap to the feasibility table
----------------------------

The table's model of r27's structure gave +0.118 ns at its best chain
(W = 0.433). The terms of tx_data[12] and tx_data[15] against it, in ns
(each the data side less the clock side, derates apart; W share is
-t(slow) + r t(fast)):

.. list-table::
   :header-rows: 1

   * - term
     - model, W share
     - tx_data[12], W share
     - tx_data[15], W share
   * - register clock branch after the tap
     - -0.001
     - +0.073
     - +0.072
   * - register clock to output
     - +0.028
     - +0.032
     - -0.050
   * - offset chain
     - +0.377
     - +0.378
     - +0.342
   * - test mux and pad driver
     - +0.022
     - +0.026
     - +0.064
   * - pads, data edge against tx_clk rise
     - -0.661
     - -0.662
     - -0.852
   * - tx_clk branch after the tap
     - -0.020
     - -0.046
     - -0.046
   * - derates (pads, elsewhere)
     - -1.276
     - -1.302
     - -1.213
   * - window and uncertainty
     - +1.968
     - +1.968
     - +1.968
   * - W
     - +0.437
     - +0.465
     - +0.280

The typical output is as wide as the model. The gap to the paper lies in
where the chains ended, and in one output:

- The clock-tree stage kept a dlygate4sd3_1 whenever the gap between the
  two corners' worst slacks shrank, and a cell moves that gap by about
  0.44 ns, so chains stopped up to 0.22 ns past the middle and were never
  trimmed back. tx_data[12] is 0.27 ns past its middle. Centred, it would
  meet both checks by +0.127 ns.
- The register's clock branch below the tap was two buf_16 levels and a
  959 um tap net, 0.163 ns (slow) and 0.089 ns (fast) longer than the
  model's leaf. That moved every window rather than narrowing it (it
  widens W by 0.07 ns), and a centred chain absorbs it.
- tx_data[15]'s register also drove the scan-out mux of tx_data[7] over a
  416 um net. A buffer went onto that net after its chain was sized, so the
  chain ended one cell short (-0.138 ns hold, 0.215 ns from its middle). The
  load made its slow setup edge a rise and took 0.157 ns off its W, which
  the other outputs do not lose.

The sign-off run also failed its parasitics check on one net of r27,
tx_clk_leaf, whose buffer has the same name. The timer then reads the
extraction's nodes of that net as pins of the instance and times the net
without wire (a few ps, not measured).

What follows
------------

The next structure (run r40) keeps nothing on a tx register's output but
its chain, builds the register branch as one leaf under the tap, names its
nets apart from their cells, and sets each chain on the routed layout as
sign-off times it, with steps that can take delay back.
