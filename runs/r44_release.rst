r44: releases 1.4 and 1.5, clean rebuild and both sign-offs
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
e8e21d9 beside the locked limits, with an empty build folder. Before its
two sign-off lanes began, the clone was pulled to commit bda6205, which
changed only the ECO's frozen table and the layer comparison's bad input;
no layout input changed. The make built release 1.4's layout, then ran two
lanes side by side: release 1.4's sign-off and checks, and the metal ECO
with release 1.5's sign-off and checks. The back end took 12 minutes to
the final stage and 18 for the seal ring and fill, the ECO stage 40 s and
its fill 17 minutes, and each sign-off about 75 minutes, with CI running
beside them for 18.

Both final DEFs are byte for byte those of run r43's working build, and
``runs/signoff.csv`` holds the figures of both configurations.

Release 1.4
-----------

::

   SIGNOFF FAIL rsd_chip (not signed off): 28 passed; failed: gatesim
   FAIL  gatesim      20 of 24 items passed, 3978 s
           final/test=underrun,core_percent=125 fails from seed1, seed3, ones:
           no verdict after 20 minutes

The gate simulation of the final netlist's longest run (test=underrun)
timed out with the machine running two sign-offs and CI at once, and the
three runs behind it were not started. In run r43 the same netlist passed
all 24 items. ``signoff run signoff/rsd_chip.toml --only gatesim`` on run
r44's build, with the machine less loaded, passed 24 of 24 items in 1,214 s::

   PASS  gatesim      24 of 24 items passed, 1214 s

A whole run with the release bars followed on the same build, ``signoff
run signoff/rsd_chip.toml --release``, with only CI beside it::

   PASS  gatesim      24 of 24 items passed, 1689 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rsd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed: slack 39 of 39, electrical 19 of 19, DRC and LVS
clean, IR 0.20%, power 74.96 mW, equivalence and the RTL comparison,
bench 17 of 17, coverage 99.45% and 98.34%, mutants 29 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - r41 (release 1.3)
     - r44 (release 1.4)
   * - core setup at slow (ns)
     - +0.378
     - +0.046
   * - tx output setup at slow, hold at fast (ns)
     - +0.225, +0.073
     - +0.211, +0.076
   * - worst hold (ns)
     - +0.042 (slow, rx pad)
     - +0.054 (fast, search)
   * - wire length (um)
     - 3,515,860
     - 3,635,747
   * - cell area in sign-off (um2)
     - 972,078
     - 983,131
   * - hold buffers
     - 78
     - 299

The project's checks in the lane all passed: scan shift (8 chains, 0 bits
wrong), the four-state reset on the RTL and the netlist (0 unknown
samples), the floorplan (52.2%, bands 43.0% to 47.7%), the bench at
GF_MULTS 16 and 32 (879 and 809), the tx chains (21 of 21), the spares
(696 present, fixed and free), the bus plan, the hand-off views and the
hold-buffer survey. The lane ended FAILED on the sign-off verdict alone.

Release 1.5
-----------

::

   SIGNOFF PASS rsd_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed

Sign-off's frozen figures: 0 cells added, removed, resized or moved, 50
nets rerouted. Core setup at slow reads +0.046 ns, hold +0.054 ns, power
74.96 mW, and the gate simulation passed all 24 items on the patched
RTL's synthesis and on the ECO netlist. Synthesis of the patched RTL gives
36,867 cells.

The lane's own checks all passed (``signoff-eco: release 1.5 passed``):

- equivalence: release 1.4's netlist against the frozen RTL and release
  1.5's against the patched RTL EQUIVALENT, and release 1.5's against the
  frozen RTL NOT-EQUIVALENT, the bad input caught;
- layers: ``57 layers compared, 13 metal or via layers differ, 0 base
  layers differ``, and the Activ rectangle of the bad input caught. With
  the comparison of bda6205 the bad input also listed 17 other base
  layers, all false, because KLayout rewrote the file in another cell
  order (review row E7). The comparison of d3b98c5 on run r43's build,
  whose DEFs equal r44's, lists only the planted layer (below);
- spares: 696 present, 21 used by the ECO, 675 free;
- scan shift (8 chains, 0 bits wrong) and four-state reset (0 unknown
  samples) on the ECO netlist and the patched RTL.

After r44
---------

The lane's later steps ran on run r43's build, whose final DEFs equal
r44's byte for byte, at commit c45d945:

- ``make eco-bench-frozen``: the patched bench's INT_STATUS test on the
  frozen RTL fails with 58 errors (``ID read 0x52534431``, ``INT_STATUS
  read 0x00000017``), as it must;
- ``make handoff RUN=eco``: every view of release 1.5 written, slow
  setup +0.114 ns, fast hold +0.052 ns in the views' own sessions;
- ``make eco-layers`` with the comparison keyed without cell indices:
  13 metal and via layer entries differ and no base layer, and the bad
  input fails on the planted layer alone (``FAIL base layer 1/0
  differs``).

Release 1.5's sign-off in the make ended SIGNOFF PASS and recorded its
figures; its own run with the release bars was not made.
