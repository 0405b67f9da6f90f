r46: release 1.6's layout, from the spares in whitespace to the gate-aware chains
==================================================================================

Run r46 is the working build of release 1.6, with release 1.5's function
in the RTL (synthesis: 36,889 cells). Each sub-run changed one thing and
went as far as its question needed: placement, the tree stage, global
route, the final stage or a sign-off run of slack. Run r45
(``runs/r45_spare_cost.rst``) had traced what release 1.4's clusters cost,
and the review of the plan (``doc/design_review.rst``, S1 to S11) came
between r46c and r46e.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup (ns)
     - hold buffers, tree stage + global route
     - result
   * - r46a
     - clusters after global placement, in whitespace (first form of the
       rules)
     - -0.546 (-0.544 without clusters)
     - 20 + 41
     - the clusters cost 0.002 ns of placed setup; the placement itself
       misses the -0.365 ns bound
   * - r46b
     - a full setup repair at placement, SRAM lead 1.0 ns
     - +1.065
     - 61 + 359
     - SRAM inputs +0.03 ns at fast before repair, 2 SRAM hold buffers
   * - r46c
     - SRAM lead 1.3 ns
     - +1.065
     - 51 + 454
     - 505 hold buffers, 484 on scan links; sign-off slack: core setup
       +0.462 ns, tx +0.217 / +0.077 ns
   * - r46d
     - no cell sized down in global route's setup repair
     - +1.065
     - 51 + 454
     - no change, reverted
   * - r46e
     - rules after the review (nearest whitespace under 40% density, edge
       and spacing keep-outs, channel mouths, tie-high), a setup repair at
       placement of the worst ends only, without sizing down, removing
       buffers or swapping pins
     - +0.608
     - 27 + 170
     - coverage 103 / 174 / 357 um (median, 90%, worst), 3.3% beyond
       200 um
   * - r46f
     - r46e's rules, repair at placement limited to a few cells
     - -0.543
     - 24 + 86
     - the repair changed nothing on the failing path
   * - r46g
     - r46e with the tree's skew bound at 0.15 ns
     - +0.608
     - 21 + 160
     - 149 of the 181 hold buffers on chain links between flops of two
       clock gates; reverted
   * - r46h
     - r46e with the chains stitched by clock gate (the tree's bound back at
       0.25 ns)
     - +0.357
     - 21 + 4
     - 26 hold buffers in the final layout; sign-off slack: core setup
       +0.286 ns, tx +0.235 / +0.076 ns, one clock pin at 162 ps slew
   * - r46i
     - r46h with the tree buffers of channel loads moved into the channel
     - +0.357
     - 21 + 4
     - 90 leaves moved; clocks pass; 23 hold buffers; sign-off slack: core
       setup +0.289 ns, tx +0.234 / +0.080 ns
   * - r46j
     - r46i with the ECO's setup margin at 0.35 ns
     - +0.357
     - 21 + 4
     - the ECO sized 2 cells up and added 1 buffer; sign-off slack: core
       setup +0.380 ns, hold +0.067 ns; 23 hold buffers

Placement
---------

With the clusters placed after global placement, placed setup moved by
0.002 ns (r46a against the same placement without clusters, one
synthesis). The -0.54 ns path is the solver's own, n_q[1] to the window's
head_q[58], and zig-zags 570 um south and back through an inverter
driving 0.17 pF and an AOI driving 0.07 pF, with slews of 0.9 to 1.0 ns::

   rebuffer3919/Y (sg13g2_inv_1)     0.172 pF  0.892  0.944   4.720 v
   _36940_/Y (sg13g2_a22oi_1)        0.070 pF  0.990  1.190   5.911 ^
   _36941_/Y (sg13g2_nand2_1)        0.077 pF  0.822  1.080   6.991 v
                                                     slack   -0.546

A full setup repair at placement (r46b) met the bound by +1.065 ns, but
resized 6,437 cells, removed 2,089 buffers and rebuilt 340 cones, and the
trees built on that netlist left hundreds of scan links under the hold
margin at global route. A repair of the worst ends alone, with no cell
sized down, no buffer removed and no pin swapped (r46e), still met it at
+0.608 ns, and +0.357 ns once the chains were stitched by gate (r46h). The
limited placement netlist is proved equivalent to the RTL (``make
equivalence-proof EQ_STAGE=3_3_place`` on r46h: EQUIVALENT).

Scan links and hold
-------------------

In r46g, 149 of the 181 hold buffers that the tree stage and global route
added sat on chain links whose two flops hang on different clock gates,
and 2 on links within one gate. The tree builder balances the branches
behind different gates only coarsely, and global route's parasitics read
those links 0.05 to 0.08 ns worse than the tree stage's estimates. A
tighter skew bound (r46g) changed little. ``flow/scan_stitch.tcl`` now
takes, within each clock root of a band, the flops of one clock net
together and the nets nearest first. The links between gates fell from
thousands to a few per chain, and global route added 4 hold buffers where
r46e added 170. The longer chain wires add 10% to the placement's wire
length (3.03 against 2.76 m), which also loads the flops' outputs and cost
0.25 ns of placed setup.

.. list-table:: hold buffers in the final layout by class (``make hold-buffers``)
   :header-rows: 1

   * - class
     - r41
     - r44
     - r46c
     - r46h
     - r46j
   * - SRAM inputs
     - 40
     - 242
     - 0
     - 3
     - 2
   * - scan paths
     - 14
     - 18
     - 484
     - 2
     - 0
   * - rx pad paths
     - 22
     - 36
     - 18
     - 18
     - 18
   * - other core paths
     - 2
     - 3
     - 3
     - 3
     - 3
   * - all
     - 78
     - 299
     - 505
     - 26
     - 23

SRAM lead
---------

At the 1.0 ns lead (r46b) the SRAM inputs read +0.03 ns at fast before
repair, below the repair's 0.1 ns SRAM margin, and two pins took buffers.
At 1.3 ns (planned; 1.358 ns at slow and 0.584 ns at fast as built in
r46h) they read +0.17 ns, and the SRAM class holds 0 to 3 buffers. The
write and address paths keep 4.5 ns of setup slack at slow in r46c's
sign-off run. ``doc/floorplan.rst`` (Clock trees) gives the budget.

Clock slew in channel 2
-----------------------

r46h's sign-off failed one clock pin: 162.21 ps of slew at typ (150 ps
allowed) at ``u_buf[2].station_write_a``, the only load of a buf_16 leaf
that stood at (860.6, 616.1) um, south of SRAM B2, where the tree
builder's legalization had put it outside channel 2's fence. Its wire ran
round the SRAM by the west, over 1.3 mm. Joining tree buffers to the fence
before legalization moved none (they were already legal outside it), so
the tree stage now moves a buffer whose loads all stand in one channel into
that channel (r46i). It moved 90 of them, and the clocks check passed.

Core setup margin
-----------------

r46i read +0.289 ns of core setup at sign-off, short of the +0.30 ns that
release 1.6 asks, on a solver path whose last gates drive long wires. The
ECO stage repaired only below +0.1 ns on its own extraction. Aiming it at
+0.35 ns (r46j) took one round, two cells sized up and one buffer, and
sign-off then read +0.380 ns on the same endpoint
(``state_q[1]`` to ``previous_q[89]``). So the back end's extraction read
this path at least 0.06 ns better than sign-off's.

Not done
--------

- No full sign-off ran on r46a to r46j; each sign-off figure above is from
  a run of parasitics, electrical, slack and clocks only (parasitics and
  slack for r46j).
- The cause of the 0.05 to 0.08 ns by which global route reads the links
  between gates worse than the tree stage was not traced.
- The tree stage's shift_slow setup before its repair (-0.355 ns in r46b
  and r46c, -0.143 ns in r46h) was not traced; the repair leaves +1.36 ns.
