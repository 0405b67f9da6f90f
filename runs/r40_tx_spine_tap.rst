r40: rising launch with the spine tap and routed chains
======================================================

Release 1.2 left the transmit window open by -0.309 ns (output hold at
slow) and -0.286 ns (output setup at fast), and run r39 showed that r27's
rising launch had a range that meets both checks on every output, missed
only by where its chains ended. This run lays out the structure of
``doc/timing.rst`` (Transmit window): test muxes ahead of rising-edge pad
registers, a chain and a buf_8 per output, tx_clk from a spine along the
east pads through the same buf_8 as the registers' leaves, chains set on
the routed layout, and a falling-edge head flop on every scan chain.

``make place`` and ``make backend-final`` in the working tree (commits
250003b to b2f1542 with their first versions), then ``signoff run
signoff/rsd_chip.toml --only parasitics,slack,electrical`` on its own
output folder, ``make check-scan check-reset-x`` on the final netlist and
``make check-floorplan``.

First layout
------------

The first pass (r40a) met the window at sign-off, but its parasitics check
failed on seven nets: the spine, the four leaves and two head ties, each
named like the cell that drives it. The timer then read the extraction's
nodes of those nets as pins of the cell (STA-1652) and timed the nets
without wire, which made the tx registers' clock early by sign-off's
reading and its slacks up to 0.09 ns off the back end's. The nets were
renamed apart from their cells, and the routed stage, which made no edit
in r40a because no single cell step brought a chain nearer its middle, got
pairs of edits (a cell changed and one added, for example) for steps finer
than a dlygate4sd1_1.

Routed stage
------------

The stage timed the routed layout one corner per session and edited the
chains in three rounds (28 edits on 9 outputs); the fourth timing left every
output within 0.033 ns of its middle::

   round 3 tx_data[5]   cells 9  setup slow 0.242  hold fast 0.085  width 0.464  to middle 0.010
   round 3 tx_data[11]  cells 7  setup slow 0.268  hold fast 0.086  width 0.492  to middle 0.022
   round 3 tx_data[0]   cells 6  setup slow 0.253  hold fast 0.092  width 0.492  to middle 0.007

Against sign-off's per-endpoint slacks of the same layout, the stage's
readings differ by at most 0.023 ns; 72 of the 76 figures (19 outputs,
setup and hold, slow and fast) lie within 0.02 ns, and the four outside it
are slow setup figures read 0.020 to 0.023 ns low. The same session reads
sign-off's own SPEF to within 0.0002 ns of sign-off's slacks, and neither
reading the layout from its DEF, nor the extraction's coupling option, nor
the platform's RC script, nor the contact resistance changes its own
reading, so the residue lies between the two extractions of the same
layout. It is not taken out by an offset.

Sign-off
--------

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        39 of 41 items passed
           fail pending/output_hold/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
           fail pending/output_setup/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - r36 (release 1.2)
     - r40
   * - tx output setup, slow (ns)
     - met
     - +0.225 (tx_data[10])
   * - tx output hold, fast (ns)
     - met
     - +0.073 (tx_uncorrectable)
   * - tx output hold, slow (ns)
     - -0.309 (tx_data[6])
     - +2.177
   * - tx output setup, fast (ns)
     - -0.286 (tx_valid)
     - +2.805
   * - smallest W = S + 2.6 H (ns)
     - none
     - 0.466 (tx_data[5]), mean 0.484
   * - core setup, func, slow (ns)
     - +0.158
     - +0.378
   * - hold, func, worst corner (ns)
     - +0.062
     - +0.042 (slow, rx_data[5] to its pad register)
   * - shift hold, slow / fast (ns)
     - +0.271 / +0.062
     - +0.195 / +0.055
   * - electrical
     - 19 of 19
     - 19 of 19
   * - scan shift, final netlist
     - 8 chains, 0 bits wrong
     - 8 chains, 0 bits wrong (1,126 or 1,127 rows)
   * - four-state reset, final netlist
     - 0 unknown
     - 0 unknown
   * - cells after synthesis
     - 36,858
     - 36,993

The two pending rows of release 1.2 fail only because nothing fails under
them any more, and ``signoff/pending`` is emptied. The whole sign-off was
not run on this layout; the release run on a clean checkout follows.
