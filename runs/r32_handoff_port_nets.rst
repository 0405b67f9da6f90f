r32: hand-off views with the port nets as sign-off times them
=============================================================

The views that run r31 wrote read the pad paths later than sign-off did on
the same layout. This run found why and wrote the views again from r31's
back end, with ``make handoff BACKEND=<r31's back end>`` from the working
tree. No layout was rebuilt.

The pad paths
-------------

The worst slacks that the views were written from, in ns, against
sign-off's figures of run r31:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off r31
     - views r31
     - port nets left out
     - r32
   * - tx output hold, slow
     - -0.546
     - -0.514 (core hold)
     - -0.789
     - -0.569
   * - worst setup, typical (a tx output)
     - +0.195
     - +0.021
     - +0.209
     - +0.190
   * - tx output setup, fast
     - -0.197
     - -0.341
     - -0.225
     - -0.201

In r31's views the slow corner's worst hold, -0.514 ns, was a core path,
since the tx outputs read better than sign-off there. On the fast setup
path to tx_data[15] the launching clock reached the tx register 0.19 ns
later than at sign-off, all of it at the rx_clk pad: 0.862 ns from the
pad to its core pin, where sign-off reads 0.676 ns. The extraction holds
the net from each signal port to its pad pin and the bond pad:

.. code-block:: text

   *D_NET *25065 1.61992
   *CONN
   *P rx_clk I
   *I *70579:pad B *D sg13g2_IOPadIn
   *I *70873:pad I *D bondpad_70x70
   *CAP
   1 rx_clk 0.239905
   2 *25065:1 0.149307
   3 *70579:pad 0.923032
   4 *70873:pad 0.307681
   *RES
   1 rx_clk *25065:1 0.434526
   2 *25065:1 *70579:pad 60
   3 *70579:pad *70873:pad 0.119991
   *END

The 60 ohm are three vias at the technology LEF's 20 ohm each, which the
back end's extraction takes since run r30f (before it, the same resistor
read 6.4 ohm). The bond pad's own metal and vias, in parallel with them,
are inside its macro and not extracted. Sign-off's SPEF has no such nets,
and its paths load each pad with its pins and the board's 8 pF alone
(0.197 to 0.231 pF at the rx_clk port in its path reports, against 1.657
pF in the back end's timing at the fast corner).

Leaving the 48 port nets out of the file made it worse: the timer then
estimated them itself, at 2.01 pF on the rx_clk port, and the slow hold
read -0.789 ns. ``flow/handoff.tcl`` now writes each port net with its
connections and no capacitance or resistance (``*D_NET *25065 0``, its
``*CONN`` section, ``*END``), which the annotation report lists as 48
partially unannotated drivers. The views then read within 0.023 ns of
sign-off on the three figures above.

Not changed
-----------

The back end's own extraction keeps the port nets as extracted, so its
final report still reads the pad paths later than sign-off (tx output
setup at fast -0.341 ns). The back end's repair leaves the tx outputs out,
and the rx pad paths kept their 64 hold buffers, as many as in r29, whose
extraction read 6.4 ohm there; whether any of them is needed only by the
back end's view of the pad was not checked.
