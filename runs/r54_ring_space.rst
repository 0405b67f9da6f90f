r54: the core ring's TopMetal2 sides 5.0 um apart (rule TM2.bR), release 1.8
==============================================================================

The kit's design rules recommend 5.0 um of space beside a TopMetal2 line
wider than 5.0 um where the two lines run side by side for more than
50.0 um (rule TM2.bR). Release 1.7's core ring has two 10 um rings 2.0 um
apart, VDD outside VSS, with its north and south sides on TopMetal2, so
the rule is broken along both of those sides. Sign-off's DRC runs the
kit's KLayout deck with its recommended rules, TM2.bR among them (its
``drc/back.lyrdb`` lists the rule), and passed in run r53.

Measuring the rule
------------------

The kit's KLayout deck has the rule among its recommended ones. Run by
hand on the final GDS of commit 072031e (``run_drc.py --table=topmetal2``,
recommended rules on, deep and flat modes), it gave no TM2.bR marker. On
the bad inputs of ``tests/cases/tm2_space_lines.py`` it marked only the
10 um line beside the 3 um line, and none of the pairs of wide lines: the
deck tests each line against the wide part of the layer, and a wide line
found beside another wide line is not marked. The deck is therefore not
the project's check.

``scripts/check_tm2_space.py`` (``make check-tm2-space``) measures the
rule from the merged drawn TopMetal2 without inductor regions: every pair
of edges closer than 5.0 um with a projection of more than 50.0 um, kept
when the metal behind either edge is wider than 5.0 um over more than
50.0 um of the run. Its bad inputs (``make check-tm2-space-faults``) are
six places that must each be marked once and three legal spaces that must
not be; CI runs them.

On the final GDS of commit 072031e, rebuilt in a working tree on this
machine (its final database has run r53's SHA-256, e1d4d5a985768a80...),
the check failed at the two places of the ring::

   FAIL TM2.bR at (966.96, 2257.04): space 2.00 um, wide run 1252.5 um
   FAIL TM2.bR at (966.96, 339.82): space 2.00 um, wide run 1252.5 um

The change
----------

``flow/settings.tcl`` gives the ring 2.0 um between its TopMetal1 sides,
which no such rule binds, and 5.0 um between its TopMetal2 sides. The
outer ring's north and south sides move 3 um outwards (y 325.82 to 335.82
and 2,261.04 to 2,271.04 um); its TopMetal1 sides and the TopMetal1 straps
reach them. The VDD feed wires on TopMetal2 keep 5.0 um from every supply
shape (``flow/pdn.tcl``); the feeds stand where they stood.

What followed, stage by stage, against the rebuild of commit 072031e:

- the placed DEF equal but for the TopMetal shapes of the supply nets, and
  the synthesized and placed netlists, the scan chain and spare tables
  equal byte for byte;
- the DEF after detailed routing equal but for the supply nets;
- the ECO stage reads its own extraction of the routed layout, which
  changed with the moved supply shapes (its SPEF differs from the
  rebuild's), and resized 684 cells where 685 had been: the NOR2 that its
  repair adds as ``remap14469`` ends at drive 1, where the rebuild's ended
  at drive 2. The final netlist differs in that cell alone.
  In the final DEF the buffer ``rebuffer15791`` stands one site (0.96 um)
  further east, the fill cells beside the two were placed anew (142,748
  components against 142,749), and 394 of 46,557 nets are routed
  differently. ``scripts/compare_layers.py`` on the two sealed and filled
  GDS files: 57 layers compared, 20 metal or via layers and 8 base layers
  differ (Activ, GatPoly, Cont, pSD, NWell, their Activ and GatPoly fill
  and 189/4), first at a buffer at (522.72, 1020.60), so release 1.8 is a
  new base.

r54 (commit 471530c)
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone, with an empty
build folder, sign-off pinned to cores 7 to 14 (eight threads), took
about 61 minutes. From the run's log, with the notes left out::

   PASS  slack        39 of 39 items passed, 123 s
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  lvs          23 of 23 items passed, 1861 s
   PASS  gatesim      24 of 24 items passed, 2073 s
   figures: bench_solve_cycles=879 bench_latency_cycles=2056 synth_cells=36907
     wire_length_um=3.7205e+06 power_mw=74.589 setup_slack_ns=0.17009
     hold_slack_ns=0.078456
   SIGNOFF PASS rsd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   TopMetal2 pairs closer than 5.0 um over more than 50.0 um: 0, beside a line wider than 5.0 um: 0
   tm2 space: passed
   signoff: passed

Sign-off's figures against run r53's: core setup at slow +0.422 ns
(+0.425), tx output setup at slow +0.170 ns (tx_data[8], equal), tx output
hold at fast +0.099 ns (tx_data[11], equal), hold +0.078 ns at fast
(equal), IR drop 0.195% (0.20%), power 74.589 mW (equal), DRC, LVS and
antenna clean. Coverage 99.457% of lines and 98.347% of branches, mutants
29 of 30 and 19 of 20 (survivors 17 and 107).

The project's checks, all passed: scan 8 chains, 0 bits wrong, 0 unknown;
four-state reset 0 unknown of 11,911 samples on the RTL and the netlist;
utilization 52.3%; bands 46.9% to 48.0%; solve 879 and 809 core cycles at
GF_MULTS 16 and 32; placed setup +0.287 ns; 32 spare clusters, nearest
median 102 um, 3.5% of cells beyond 200 um; frame clear +0.858 ns at slow
and +0.262 ns at fast, its bad input failing at -1.688 ns; the layer
comparison's bad input failing on base layer 1/0; the TopMetal2 space
check passed, its bad inputs caught at all six places and its legal ones
passed; hold buffers 39 (rx pad 36, scan 1, other 2, SRAM inputs 0). The
hand-off views' sessions read setup and hold of 0.153 and 0.128 ns at
slow, 1.866 and 0.152 ns at typical, 2.779 and 0.077 ns at fast.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release -j 8`` on this build, pinned
to cores 7 to 14, took 31 minutes::

   PASS  gatesim      24 of 24 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rsd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of commit b20c548 (commit 471530c and
the tools README) passed 7 of 7 steps in about 9 minutes, both lanes on
cores 0 to 6, beside this run's sign-off. On a clean clone of commit
2c1dc44, whose changes after b20c548 are comments, records and documents,
it passed 7 of 7 in about 10 minutes.
