r50: release 1.7, clean rebuild and whole sign-off (with r49 before it)
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on clean clones beside the
locked limits, with an empty build folder and thread counts pinned
(sign-off on cores 7 to 14, eight threads).

r49 (commit 9d40684)
--------------------

Its final DEF equals run r48c's byte for byte. Sign-off ended SIGNOFF PASS
with 29 checks, but the make failed on one project check, the spare
check, which CI on the same commit failed too::

   FAIL cluster column_1_west is beyond its reach of 100.0 um, -5.7 um, -101.0 um from its point
   FAIL cluster drain is beyond its reach of 60.0 um, -9.6 um, -60.7 um from its point

The spare placement searched the bins that overlap the box of its reach,
and a row or span at the box's edge can put the cluster's middle beyond
it. The check holds the middle to the reach, as ``doc/floorplan.rst``
states the rule, so the search now takes only spans whose middle lies
within it (commit a9ec8fd). The two clusters moved 7.6 and 29 um, and
placed setup stayed +0.287 ns.

r50 (commit a9ec8fd)
--------------------

The flow and back end took 16 minutes (the seal ring and fill 9 of them),
the sign-off 49 minutes (DRC last) and the project's checks 8. From the run's log, with the notes left out::

   PASS  lock         2 of 2 items passed
   PASS  crossings    17 of 17 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_solve_cycles=879 bench_latency_cycles=2056 synth_cells=36907
     wire_length_um=3.7206e+06 power_mw=74.589 setup_slack_ns=0.17009
     hold_slack_ns=0.078347
   SIGNOFF PASS rsd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: passed

setup_slack_ns is the tx output tx_data[8] at slow. Core setup at slow is
+0.425 ns (``u_window.head_q[90]`` to ``b_previous_q``), output hold at
fast +0.099 ns (tx_data[11]), hold +0.078 ns at fast, IR 0.20% (VDD) and
0.19% (VSS), power 74.59 mW, coverage 99.45% of lines and 98.35% of
branches.

The project's checks, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan (``make check-scan``)
     - 8 chains of 1,126 and 1,127 rows, 0 bits wrong, 0 unknown; plain
       flops: tx pad register 19, chain head 8, free spare 96
   * - four-state reset
     - 0 of 11,911 samples with an unknown output, RTL and netlist
   * - floorplan, bands
     - passed; bands 46.9% to 48.0%
   * - bench at GF_MULTS 16 and 32
     - solve 879 and 809 core cycles
   * - spares
     - 32 clusters present, fixed and free; nearest cluster median 102 um,
       worst 295 um, 3.5% of cells beyond 200 um
   * - frame clear (``make frame-clear``)
     - +0.858 ns at slow, +0.262 ns at fast (read_address[6]); the bad
       input failed at -1.688 ns
   * - layer comparison's bad input
     - failed on base layer 1/0, as it must
   * - hold buffers
     - 39: rx pad 36, scan 1, other 2, SRAM inputs 0
   * - hand-off views
     - written; slow setup +0.154, fast hold +0.097 ns in their own
       timing

spi_cs_n against spi_sclk, from ``doc/io_timing.inc``: removal +0.948 ns
at slow and +0.342 ns at fast; recovery +4.075 and +5.758 ns under the
7.299 ns bound.

Mutants
-------

Mutants 28 of 30 and 19 of 20 were caught, above the bars of 85% and 70%.
Sign-off proved one more equivalent (28, in the field package). The
RTL change drew a new mutant 16, which survived: the test-mode input of
the rx_clk synchronizer's reset bypass stuck at 1, so rst_n in test mode
no longer clears that synchronizer. The earlier survivors stay: the clock
of one Chien write gate inverted (17, numbered 16 before) and
``u_correct.ch_start`` never reset (107).

Commit 578152c adds a bench test for mutant 16: rst_n asserted in shift
mode and released as test_mode falls, after which an rx_sog at the third
rx_clk edge must be ignored (run ``test=reset_release``). A copy of the RTL
with the mutation fails that run with 1,025 errors. Sign-off's function
checks in CI on that commit then caught 29 of 30 and 19 of 20; the layout
is unchanged by it.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release -j 8`` on this build, pinned
to cores 7 to 14, took 33 minutes::

   PASS  record       20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS rsd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of commit 578152c passed 7 of 7 steps in
about 12 minutes, its flow lane pinned to cores 0 to 6 beside the release
run, and on a clean clone of commit 0b1237d (records and documents since)
7 of 7 in about 10 minutes, alone.
