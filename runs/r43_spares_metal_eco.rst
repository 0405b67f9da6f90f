r43: spare cells, and the metal ECO on their layout
===================================================

Run r43 is the working build of commits ace3058 to 8b80cc6: the flow and
back end with the spare clusters (release 1.4), the metal ECO stage on its
final database (release 1.5), and sign-off runs of both. The clean rebuild
and its recorded sign-off are run r44.

Spares and placement
--------------------

``flow/spares.tcl`` fixed 29 clusters (696 cells, 9,260 um2) before global
placement. Six grid points fell inside the SRAM column and were left out.
The first attempt left the spare flops' clock pins open, since it took
only SIGNAL pins as inputs; the spare check caught it on the placed DEF
(``has 2 of its 3 inputs tied`` on all 87 flops) before the back end ran,
and CLOCK pins are tied since.

.. list-table::
   :header-rows: 1

   * - figure
     - r41 (release 1.3)
     - r43
   * - placed setup at slow (ns)
     - +0.051
     - -0.851 (solver, previous_q[93])
   * - utilization at placement
     - 51.8%
     - 52.2%
   * - band densities
     - 43.4% to 49.0%
     - 43.0% to 47.7%
   * - setup at slow after the tree stage (ns)
     - +0.121
     - +0.106
   * - back end's final setup at slow, hold at fast (ns)
     - +0.181, +0.053
     - +0.115, +0.052
   * - hold buffers (SRAM inputs, scan, rx pads, other)
     - 78 (40, 14, 22, 2)
     - 299 (242, 18, 36, 3)

The placed path runs through the solver, whose nets the fixed clusters in
the north band split. The tree stage's repair recovered it. The SRAM hold
class grew from 5 buffers after the tree stage to 270 at global route, as
in earlier runs with the same lead (r33a), and we did not trace it. The
channel clusters stand between the write stations and the SRAM pins, and
are the first suspect.

Sign-off of release 1.4 (working build)
---------------------------------------

``signoff run signoff/rsd_chip.toml`` on the working build: 29 checks
passed, and record failed, as the figures moved from run r41's::

   FAIL  record       18 of 20 items passed
           fail setup_slack_ns: 0.045801, recorded as 0.22546 (within 0.146)
           fail wire_length_um: 3.6357e+06, recorded as 3.5159e+06 (within 7.03e+04)

Core setup at slow is now +0.046 ns (solver, slot_q[12] to
previous_q[44]), against +0.378 in run r41. The tx outputs read +0.211 ns
setup at slow and +0.076 ns hold at fast, hold +0.054 ns at fast, power
74.96 mW, IR 0.20%, DRC and LVS clean, mutants 29 of 30 and 19 of 20,
coverage 99.45% and 98.34%. The project's scan, reset, tx chain, floorplan
and spare checks passed on the final netlist and DEF.

The floorplan check failed first on the 87 spare flops (``plain flops
other than the tx pad registers and chain heads``); it now takes plain
flops named as spares, which the spare check holds to the plan.

Metal ECO
---------

``flow/metal_eco.tcl`` on release 1.4's final database took 15 s:

::

   eco: 21 spares used, 48 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first run stopped on ODB-0370, since the spare gates are kept from
repair; the stage now frees each spare it takes and keeps it again after
the wiring. Timing moved by 0.001 ns at most. The changed registers'
D inputs have at least 2.67 ns of setup at slow and 0.36 ns of hold at
fast.

.. list-table::
   :header-rows: 1

   * - check on release 1.5
     - result
   * - sign-off frozen (ports, placement, base layers, clock trees, pins,
       outline, TopMetal1 and TopMetal2 with their vias)
     - 11 of 11. A first table froze Metal1 to Metal5 too, and failed on
       the ECO's own wires (44 changes on Metal1)
   * - sign-off equiv, slack, electrical, routing, antenna and the rest of
       ``--only`` in this run
     - passed
   * - sign-off bench on the patched sources
     - 17 of 17
   * - the patched bench's INT_STATUS test on the frozen RTL
     - fails, 58 errors (ID read 0x52534431, INT_STATUS read 0x00000017)
   * - equivalence, release 1.4 netlist against the frozen RTL
     - EQUIVALENT
   * - equivalence, release 1.5 netlist against the patched RTL
     - EQUIVALENT
   * - equivalence, release 1.5 netlist against the frozen RTL (bad input)
     - NOT-EQUIVALENT, caught
   * - layers, release 1.5 against release 1.4
     - 13 metal and via layer entries differ, no base layer
   * - spares on release 1.5
     - 696 present, 21 used, 675 free

The bench test first ran as a run of its own, and sign-off's design check
failed it (``13 runs (at most 12)``). It now follows the other soft reset
test in that run, after ENABLE is set again, which the first try left low.
The layer comparison's bad input first read five base layers as changed
beside the planted Activ rectangle, because KLayout rewrote the file with
its cells in another order and the comparison keyed placements by cell
index. It keys them by transformation now, and the pair compares clean.

Not run in r43: the whole sign-off of release 1.5 (run r44 has it), the
chip smoke unit bench on the patched RTL.
