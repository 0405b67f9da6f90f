r35: the tx_clk chain aimed at sign-off's centre
================================================

The tx outputs miss their window at two checks that pull against each
other: output hold at the slow corner and output setup at the fast corner.
The delay chain on the forwarded tx_clk trades one for the other, and the
tree stage ends it where the two read equal on its own timing. Sign-off
then read them far apart:

.. list-table::
   :header-rows: 1

   * - run
     - tree stage, hold slow / setup fast (ns)
     - sign-off, hold slow / setup fast (ns)
     - hold minus setup, tree stage / sign-off (ns)
   * - r31
     - -0.36 / -0.33
     - -0.546 / -0.197
     - -0.03 / -0.349
   * - r34
     - -0.31 / -0.33
     - -0.483 / -0.218
     - +0.02 / -0.265

The tree stage reads both corners in one session on placement estimates,
where the forwarded clock's latency mixes the corners, and its port nets
carry the wire that sign-off leaves out; sign-off reads the routed layout
one corner at a time. Between the two, hold fell against setup by 0.319
and 0.285 ns. In r34 the back end's final report (-0.451 / -0.361 ns,
hold minus setup -0.09 ns) puts 0.11 ns of the shift between the tree
stage and the routed layout, and 0.18 ns between the back end's timing and
sign-off's, whose port nets and single-corner sessions differ.

The change
----------

``tx_gap`` in ``flow/cts.tcl`` now stops the chain where hold leads setup
by ``tx_window_shift`` = 0.30 ns, the mean of the two runs, so that the two
rows meet at sign-off. A cell in the chain moves hold at slow about 2.3
times as much as setup at fast, so the rows meet at about -0.30 ns by our
reckoning from r34's figures, not at the mean of -0.483 and -0.218 ns.

r35a ran ``make backend-final`` from r34's placement (the same
``3_3_place``) in the working tree on six threads, sign-off with ``--only
slack,electrical`` on its own output folder, ``make hold-buffers`` and the
scan shift check on its final netlist.

Results
-------

The tree stage ended the chain one cell shorter (8 cells, against 9)::

   tx_clk_delay: 8 cells, -0.005 ns left
   tx outputs slow: setup 0.580 ns, hold -0.120 ns
   tx outputs fast: setup -0.410 ns, hold 1.720 ns

Sign-off::

   PASS  electrical   19 of 19 items passed, 63 s
   FAIL  slack        37 of 39 items passed, 63 s
           fail output_hold/func/slow_1p08V_125C: -0.30872 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 4.742 ns in all
           fail output_setup/func/fast_1p32V_m40C: -0.28622 ns (at least 0), u_core.u_tx.tx_valid$_DFF_NN0_/Q to tx_valid; 19 of 21 endpoints miss, by 5.058 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - r34
     - r35a
   * - tx output hold, slow (ns)
     - -0.483
     - -0.309
   * - tx output setup, fast (ns)
     - -0.218
     - -0.286
   * - core setup, func, slow (ns)
     - +0.118
     - +0.158
   * - core hold, func, fast (ns)
     - +0.060
     - +0.062
   * - shift hold, slow / fast (ns)
     - +0.267 / +0.060
     - +0.271 / +0.062
   * - electrical
     - pass
     - pass
   * - hold buffers (SRAM, scan, rx pad, other)
     - 137 (49, 20, 64, 4)
     - 115 (27, 20, 64, 4)
   * - scan shift, final netlist
     - 8 chains, 0 bits wrong
     - 8 chains, 0 bits wrong

The worse tx row is 0.174 ns better and the two rows lie 0.023 ns apart.
The window is still missed by 19 of 21 outputs at both checks, and the two
rows stay in ``signoff/pending``. The shift is an offset measured on two
layouts of this structure; a change of the tx structure or of the pad ring
needs it measured again. The core figures and the SRAM class moved with
the chain, which changes nothing but the tx_clk branch, through the
repairs that follow the tree stage; we did not trace how.
