r21: seal ring orientation and metal fill tiles
===============================================

The sealed and filled GDS of run ``pdn`` was checked with the kit's density
deck alone (``make backend-density``, which runs ``run_drc.py
--density_only``). That deck measures every layer over the die and in
800 x 800 um windows at a 400 um step. In run ``main`` only the global
figures had been read, and Metal2 stood at 32.0% against the 35% minimum.

Seal ring
---------

The kit's ``sealring.py`` passes its ``width`` argument to the PCell's
``w``, which the PCell draws along y. On the non-square die of ``main`` the
ring came out 2,500 um wide and 1,870 um tall, across the pad ring.
Everything that fills "inside the seal ring" therefore left the top 630 um
of the die empty and filled a strip east of the die. ``flow/sealring_fill.sh``
now passes the die's height as the width and its width as the height, and
every fill step stops unless the ring's boundary (EdgeSeal, 39/4) is the
die outline. Given the sealed GDS of ``main``, the front step now stops
with::

    tile fill: the seal ring's boundary is (0,0;2500,1870), the die (0,0;1870,2500)

Fill
----

With the ring on the die and the kit's metal fill, every global density
passed, but 20 windows over the core were short on Metal3 to Metal5, at
17.0% to 24.8% against the 25% minimum. There the routing leaves gaps too
narrow for the kit's squares (3.5 or 4 um, and 1 um squares at a 2.5 or
3 um step, all 1.5 to 2 um from drawn metal).

``flow/tile_fill.py`` now tiles Metal2 to Metal5 before the kit's pass.
Open areas take 3 um squares at a 4.5 um step, and what is left takes 1 um
squares at a 1.45 um step. Every square keeps 0.45 um from drawn metal and
from other fill, and 1.2 um from TRANS; the SRAMs and the kit's no-fill
layers stay clear. The kit's pass then fills Metal1, the top metals and
what is left on Metal2 to Metal5. Each tile claims half the fill spacing
around it as its footprint: without that, tiles placed from different
origins stood as close as 0.36 um.

The Activ and GatPoly tiles and their step are unchanged. They now lie on
the die only, which lowered GatPoly from 19.4% to 16.9% (15% minimum).

Results
-------

Global densities from the deck's report, in percent of the die, and the
count of windows that break a local rule:

.. list-table::
   :header-rows: 1

   * - layer
     - main
     - pdn, ring fixed, kit metal fill
     - pdn, metal tiles
     - limits
   * - Activ
     - 40.4
     - 39.9
     - 39.9
     - 35 to 55
   * - GatPoly
     - 19.4
     - 16.8
     - 16.9
     - 15 or more
   * - Metal1
     - 37.4
     - 41.5
     - 41.5
     - 35 to 60
   * - Metal2
     - 32.0
     - 47.3 (1)
     - 39.0
     - 35 to 60
   * - Metal3
     - 38.3
     - 41.5
     - 48.9
     - 35 to 60
   * - Metal4
     - 38.5
     - 41.9
     - 51.8
     - 35 to 60
   * - Metal5
     - 38.5
     - 41.8
     - 52.2
     - 35 to 60
   * - TopMetal1
     - 44.6
     - 48.3
     - 48.3
     - 25 to 70
   * - TopMetal2
     - 38.7
     - 43.6
     - 43.6
     - 25 to 70
   * - windows short (MnFil.h)
     - not checked
     - 20 (M3 7, M4 7, M5 6)
     - 0

(1) with a first, denser Metal2 tile (3 um squares at 3.5 um, 1 um squares
at 1.5 um); the main figures are from the script's own count over the die.

The seal ring and fill take 18 minutes (1,103 s), against 7 before the metal
tiles, and the density deck 11 minutes on 6 threads.
