r53: release 1.7 with functional-mode assertions, clean rebuild and sign-off (r52 before it)
============================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on clean clones beside the
locked limits, with an empty build folder and thread counts pinned
(sign-off on cores 7 to 14, eight threads). The RTL differs from run r50's
(commit a9ec8fd) in its assertions alone (``runs/r51_assertions.rst``).

r52 (commit 3979a8d)
--------------------

Synthesis, the placed DEF, the scan chain and spare tables, the final DEF,
database and netlist equal run r50's byte for byte. The GDS differs in
2,152 bytes, its write dates: ``scripts/compare_layers.py`` on r50's and
r52's GDS found all 57 layers equal. Sign-off ended SIGNOFF FAIL with 28
checks passed and one failed::

   FAIL  gatesim      23 of 24 items passed, 2175 s
         fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in test test_mode, after: ERROR at 593050.500 ns: tx outputs changed away from a rising edge of rx_clk (edge 59305)

The new shift test passed on the synthesized netlist, which has no chains,
and failed on the routed one. There shift fills the chains from
rx_data[7:0], so between the end of shift and rst_n every register, the
soft reset's run flag among them, holds an arbitrary value, and the
outputs moved 0.5 ns after an rx_clk edge in that gap. The test had taken
the monitor's arming off for the gap but not its launch-edge checks;
commit 2e16215 rests those too until rst_n is low. The routed netlist's
test_mode run then passed at seed 1 and at ones, in sign-off's own build
of it. Every other check and project check of r52 passed, mutants 29 of
30 and 19 of 20.

r53 (commit 2e16215)
--------------------

The flow and back end took 14 minutes, the sign-off 47 and the project's
checks 13. The final database, DEF and netlist equal run r50's byte for
byte again; the GDS's 57 layers equal r50's, and only its write dates
differ. From the run's log, with the notes left out::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   figures: bench_solve_cycles=879 bench_latency_cycles=2056 synth_cells=36907
     wire_length_um=3.7206e+06 power_mw=74.589 setup_slack_ns=0.17009
     hold_slack_ns=0.078347
   SIGNOFF PASS rsd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: passed

The figures that sign-off records (``runs/signoff.csv``) equal run r50's
to the last digit. Coverage is 99.457% of lines and 98.347% of branches,
mutants 29 of 30 and 19 of 20 (survivors 17 and 107, as before).

The project's checks, all passed, each with run r50's figures: scan 8
chains, 0 bits wrong, 0 unknown; four-state reset 0 unknown of 11,911
samples on the RTL and the netlist; bands 46.9% to 48.0%; solve 879 and
809 core cycles at GF_MULTS 16 and 32; 32 spare clusters, nearest median
102 um, 3.5% of cells beyond 200 um; frame clear +0.858 ns at slow and
+0.262 ns at fast, the bad input failing at -1.688 ns; the layer
comparison's bad input failing on base layer 1/0; hold buffers 39 (rx pad
36, scan 1, other 2, SRAM inputs 0). The hand-off views equal r50's byte
for byte but for the GDS, whose layers are equal.

Release bars
------------

``signoff run signoff/rsd_chip.toml --release -j 8`` on this build, pinned
to cores 7 to 14, took 35 minutes::

   PASS  gatesim      24 of 24 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS rsd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of commit 2e16215 passed 7 of 7 steps in
about 11 minutes, both lanes pinned to cores 0 to 6 beside the release
run. Sign-off's mutants there caught 29 of 30 and 19 of 20.
