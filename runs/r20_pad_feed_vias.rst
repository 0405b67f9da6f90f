r20: TopVia2 arrays under the pad feed wires
============================================

Run ``pdn`` takes the RTL-freeze outline (die 1,934 x 2,598 um) through
placement and the back end with the grid script changed as below. The
reference is the back end of run ``main``, on the first outline, whose
router left 60 markers on the grid.

Cause
-----

Every marker in ``main`` (30 Cut Short, 30 Cut Spacing, all on VSS
TopVia2) lay where a VSS feed wire meets the inner ring, at x 1,349 to
1,355 um near y 346 and y 2,153. A VSS TopMetal1 strap crossed the ring
under that feed wire. The strap has its own TopVia2 array at the ring
(3 x 5 cuts, from pdngen) and the feed wire got a second one (5 x 5 cuts),
and the two cut grids stood 0.6 um apart. The kit allows a TopVia2 cut of
exactly 0.9 um (TV2.a, and WIDTH 0.9 in the technology LEF) and asks
1.06 um between cuts (TV2.b, SPACING 1.06), so the overlapping cuts became
Cut Short and their neighbours, 0.46 um apart, Cut Spacing.

On the new outline the feeds sit at x 663.5 and 1,397 um, where the straps
overlap them by 0.3 and 0.4 um. Before the fix the cuts of the two arrays
stood 0.82 and 0.92 um apart at all four VSS feeds: 20 cut pairs under
1.06 um, read from the TopVia2 shapes of ``2_3_pdn.odb``.

Fix
---

``flow/pdn.tcl`` now removes every TopVia2 array of the feed's own net that
stands within the cut spacing of the feed's array, after placing it. The
strap still meets the feed wire on TopMetal1 and reaches the ring through
the feed's 25 cuts. An array of the other net in that place stops the
stage. The search for the feed position also rejects a same-net TopMetal1
shape that is neither joined to the wire nor 1.64 um from it (TM1.b), so
that no notch is left. Widths, pitches and feed positions are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - main, first outline
     - pdn, old script
     - pdn
   * - router markers, detailed route, ECO and 6_final
     - 60
     - not routed
     - 0
   * - TopVia2 cut pairs under 1.06 um in 2_3_pdn
     - not read
     - 20
     - 0
   * - strap arrays replaced by the stage
     - 0
     - 0
     - 4 (60 cuts)

IR drop at placement in ``pdn`` is 0.66% on VDD and 0.70% on VSS at
48.3 mW, from the same feed points as before.

From the logs of run ``pdn``::

    pad feeds: 8, strap TopVia2 arrays replaced: 4
    [INFO DRT-0199]   Number of violations = 0.

The router also reports one loop, which it does not count as a marker. The
back end of ``pdn`` ran twice, because the constraints and the clock tree
script changed between the passes. Its placement is from before the pad
register change (r07), so its timing is not comparable to r08: the second
pass ended at -0.224 ns setup (fast corner) and -0.602 ns hold (slow).
