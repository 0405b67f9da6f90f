r47: release 1.6, clean rebuild and whole sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
bfb5f0b beside the locked limits, with an empty build folder and thread
counts pinned (sign-off on cores 7 to 14, eight threads), and nothing else
on the machine once its sign-off had started. The flow and back end took
26 minutes (the seal ring and fill 17 of them), the sign-off 58 minutes
(DRC last), and the project's checks 20. Its placement DEF and final DEF
are the working build's of run r46j, byte for byte.

A first start of the same make, on commit 00fb526, stopped in the tree
stage on a call to a procedure that an earlier trial had taken out, so
bfb5f0b removes that line.

Sign-off
--------

From the run's log, with the notes left out::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          23 of 23 items passed
   PASS  gatesim      24 of 24 items passed, 2724 s
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3463 s
   figures: bench_solve_cycles=879 bench_latency_cycles=2056 synth_cells=36867
     wire_length_um=3.8921e+06 power_mw=75.072 setup_slack_ns=0.23356
     hold_slack_ns=0.067429
   SIGNOFF PASS rsd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 18 figures went to ``runs/signoff.csv``. setup_slack_ns is the tx
output tx_data[12] at slow; core setup at slow is +0.380 ns
(``state_q[1]`` to ``previous_q[89]``), output hold at fast +0.080 ns
(tx_sog), hold +0.067 ns at fast, IR 0.19%, power 75.07 mW, coverage
99.45% of lines and 98.35% of branches, mutants 29 of 30 and 19 of 20.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 8 chains, 0 bits wrong; 123 plain flops: 19 tx pad registers, 8
       chain heads, 96 free spares, 0 other
   * - four-state reset
     - passed, RTL and netlist
   * - floorplan
     - passed; utilization 52.3%, bands 46.2% to 49.2%
   * - bench at GF_MULTS 16 and 32
     - solve 879 and 809 core cycles
   * - tx chains
     - passed, 19 outputs
   * - spares
     - 800 planned, present, fixed and free; every placement rule kept;
       cells a median 104 um from a cluster, 3.8% beyond 200 um
   * - layer comparison's self-test
     - FAILED: it required the GDS against itself to pass, where the
       comparison fails by design when no metal layer differs; the bad
       input was not reached. Fixed in bb55ce4, and the bad input then
       failed as it must on this build (``FAIL base layer 1/0 differs``)
   * - bus plan, hand-off views, hold survey
     - written; 23 hold buffers (2 SRAM inputs, 0 scan, 18 rx pad, 3
       other)

The make therefore exited 1 on its own checks, not on sign-off.

Release run
-----------

``signoff run signoff/rsd_chip.toml --release`` ran on the same build with
its own output folder, on cores 0 to 7, in 45 minutes, while the make's
own checks finished beside it::

   PASS  gatesim      24 of 24 items passed, 2239 s
   PASS  lvs          23 of 23 items passed, 2717 s
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rsd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
