r23: first whole sign-off of the routed chip
============================================

Layout run ``main`` rebuilt the chip from synthesis to the sealed and
filled GDS at commit b64f3af (the RTL after the enable synchronizer fix,
the grid's feed vias and the seal ring fix), and sign-off run ``rsd_chip``
ran every check on it (``signoff run signoff/rsd_chip.toml -j 8``). Layout
run ``eco`` then took the same placement through the back end again with
the routed stages timed on sign-off's corner capacitance, and sign-off run
``eco_slack`` checked its timing alone.

Sign-off run rsd_chip
---------------------

These checks passed: lock, design, size, structure, placement, equiv,
antenna, crossings, grid, electrical, parasitics, bench, corners, coverage,
constrained, clocks, exceptions, sdc, power, gatesim, macros, routing, rtl,
ir, mutants and lvs. The equivalence proof took 215 s, and LVS passed with
the seal ring on the die. Slack failed::

    FAIL  slack        36 of 39 items passed, 391 s
        fail setup/func/slow_1p08V_125C: -0.076542 ns (at least 0), u_core.u_solver.previous_q[21]$_DFF_P_/Q to u_core.u_solver.b_previous_q$_DFF_PN0_/D; 4 of 18378 endpoints miss, by 0.1194 ns in all
        fail output_hold/func/slow_1p08V_125C: -0.45629 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 7.568 ns in all
        fail output_setup/func/fast_1p32V_m40C: -0.2333 ns (at least 0), u_core.u_tx.tx_data[15]$_DFF_NN0_/Q to tx_data[15]; 19 of 21 endpoints miss, by 3.998 ns in all

The run was stopped once the DRC's main decks had written their reports,
so the extra rules and the goals, levels and record checks did not finish.
Every marker in ``drc/back.lyrdb`` and ``front.lyrdb`` came from the fill
or the bond pads:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - metal3_filler_Offgrid, metal4_filler_Offgrid, metal5_filler_Offgrid
     - 191,128, 191,248 and 613,852
     - fill squares of ``flow/tile_fill.py``
   * - GFil.d, AFil.c1
     - 1,264 and 2
     - Activ and GatPoly fill within 0.3 um of the seal ring, along the
       south and east edges
   * - Pad.fR (recommended exit length), Metal2 to TopMetal2
     - 842
     - the kit's bond pad against its I/O cell; sign-off notes these and
       does not count them

Core setup
----------

The layout timed the routed stages on its own extraction at nominal
capacitance, and its final report read +0.137 ns at the slow corner.
Sign-off reads the slow corner with 1.12 times the extracted capacitance
and the fast with 0.88 times (the ``*C_UNIT`` line of its SPEFs), and found
four solver endpoints short by up to 0.077 ns. The worst path starts at
``previous_q[21]``, whose Q pin drives 367 fF at a slew of 1.17 ns.

A first trial kept the nominal extraction and gave the ECO a setup margin
of 0.25 ns. Its final report improved only from +0.137 to +0.180 ns, so it
was dropped. The routed stages now write their extraction and read a copy
per corner with sign-off's capacitance scale (``extract_corners`` in
``flow/corners.tcl``). Timed that way, the same layout read -0.112 ns on
that endpoint, 0.035 ns below sign-off.

Layout run eco, on the same placement:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - 5_2_route
     - -0.114
     - -0.525
     - -0.242
     - +0.075
   * - 5_3_eco
     - +0.090
     - -0.524
     - -0.242
     - +0.105

The slow hold and fast setup figures are the tx outputs. Sign-off run
eco_slack then passed every core item and failed only the transmit
window::

    FAIL  slack        37 of 39 items passed, 140 s
        fail output_hold/func/slow_1p08V_125C: -0.45622 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 7.566 ns in all
        fail output_setup/func/fast_1p32V_m40C: -0.2333 ns (at least 0), u_core.u_tx.tx_data[15]$_DFF_NN0_/Q to tx_data[15]; 19 of 21 endpoints miss, by 3.999 ns in all

The clock tree of run eco, built on six threads, came out equal to run
main's on eight (the same slacks after the tree to the last digit).

Next
----

- Fill: ``flow/tile_fill.py`` snaps each tile to the 5 nm grid and keeps
  the front fill 1.2 um inside the seal ring (run r24).
- The transmit window stays open (``doc/timing.rst``).
- Not judged here: the project's own checks on this netlist, which run in
  r24.
