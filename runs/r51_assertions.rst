r51: RTL assertions in scan shift, release 1.7's netlist kept
=============================================================

An RTL simulation that entered scan shift while groups were arriving
stopped on the input FIFO's assertion ``no_overflow``. The RTL has no scan
chains, so in shift core_clk runs the functional logic of both domains at
40 ns, and the FIFO's write side took rx_valid at every edge, faster than
its read side drained it. The pins are not used in shift, so a read channel
that goes on sending is allowed. Every RTL assertion was checked whenever
its reset was released, test mode included: ``no_overflow``,
``write_read_apart``, ``read_after_commit``, ``last_in_place``,
``timer_available`` and ``slots_apart``. Release 1.6's RTL had the same
checks.

Commit 94b1dce checks each of them in mode ``func`` only, from a reset of
its domain that follows the last rise of test_mode, through a flag that
only simulation builds (synthesis defines ``SYNTHESIS``). The state between
the end of shift and the rst_n after it is not functional either, so a
check that only rested while test_mode was high would still fire there.
test_mode reaches the FIFO, the buffers and the receive unit as a port that
only the assertions read.

Bench
-----

Commit 3979a8d adds to run ``test=test_mode``: shift from transfer 940 of
the first of three groups sent back to back, 300 core_clk cycles at 40 ns
with rx_valid and data driven, shift left with rx_valid high, rst_n eight
rx_clk edges later, then three groups that must leave whole at D = 2,056
with the registers as after a fresh reset. The tx monitor judges nothing
from the end of shift until rst_n is low (commit 2e16215 adds its
launch-edge checks to that pause, after run r52). At 40 ns core_clk samples one
transfer in four, and the FIFO fills only if those samples catch the later
groups' rx_sog, so the test starts shift on that phase. A copy of the bench
that started shift anywhere from transfer 900 to 1,000 failed on release
1.7's RTL every time.

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``test=test_mode``
   * - release 1.7 (a9ec8fd), Verilator
     - stops: ``u_core.u_rx.u_input_fifo.no_overflow`` at 592,341 ns,
       about 284 cycles into shift
   * - release 1.7, the four-state simulator
     - exit 1, 21 failures of ``no_overflow`` from 592,340.5 ns (the bench
       itself still prints BENCH PASS: the exit code carries the failure)
   * - checks resting only while test_mode is high
     - fails: ``no_overflow`` at 593,055 ns, in the gap after shift
   * - commit 94b1dce, both simulators
     - BENCH PASS, 19 groups, latency 2,056

The other eleven runs pass on the changed RTL, and sign-off's bench check
(``--only bench``) passed 17 of 17. The run takes 8.0 to 8.5 s in the
unoptimized build (7.0 s before) and 1.5 s in sign-off's.

The interface unit benches take the new port tied low and pass: FIFO
35,295 checks, buffers 24,138, receive unit 76,689, transmit unit 22,063,
0 errors.

Netlist
-------

``make synth`` on commit 94b1dce wrote ``rsd_chip.v``, ``registers.tsv``
and ``cells.rpt`` equal to run r50's byte for byte. The proof of the
changed RTL (``make eq-job``) against r50's placed netlist ended
EQUIVALENT, and against r50's final netlist, once its 64 bond pad
instances were taken off (no library of the proof defines the bond pad),
EQUIVALENT too (``tools/logs/r51_equivalence.txt``). Release 1.7's layout
therefore stands for the changed RTL; runs r52 and r53 rebuild it from
clean clones and sign it off (``runs/r53_release.rst``).

Not covered
-----------

Only ``no_overflow`` is provoked by the new test. The other five
assertions take the same guard, but no sequence of the bench makes them
fire in shift or in the gap after it. The tx outputs in the eight rx_clk
edges between the end of shift and rst_n are not judged, because the
chip's state there is not functional. The test's phase rests on the ratio
of 40 ns to 10 ns; another shift or rx_clk period needs the phase worked
out again.
