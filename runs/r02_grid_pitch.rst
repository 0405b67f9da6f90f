r02: TopMetal1 strap pitch
==========================

The core supply enters only at the four VDD and four VSS pads on the north
and south sides. With the first grid (TopMetal1 straps 6 um wide at a 75.6 um
pitch for each net) the static drop on VSS was 3.48%, over the 3% limit.

Cause
-----

The worst cells sat beside the SRAM column's west and east edges. The rows
there are cut at the 10 um halo, and the nearest strap of the net lay over
the SRAM or in the halo, so those rail pieces were fed from one side over
60 to 70 um of Metal1. The straps' own drop from the pads was small.

Runs
----

Drop from ``report.tcl`` (default activity 0.1, slow corner, 46.8 mW of core
power without the pads, the eight pad feed points as the only sources).

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch (um)
     - VDD drop
     - VSS drop
   * - 75.6
     - 1.36%
     - 3.48%
   * - 50.4
     - 0.86%
     - 1.21%
   * - 37.8
     - 0.89%
     - 0.54%

We keep 37.8 um. Scaled to the planning figure of 100 mW the worst rail
drops about 1.9%, under the 3% limit. The extra via stacks from Metal1 to
TopMetal1 take Metal2 to Metal5 tracks; routing has not been run to see what
that costs. Timing did not move, since the placement is the same.
