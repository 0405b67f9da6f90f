Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second set of
cases came later from a reading of the plan and the requirements, with
nothing run. The plan and the specification carry every fix below. Each
row names the test or run that covers it, and the status column says
whether that test or run has passed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A defect hits ten columns of all eight interleaves. The joint locator
       has degree 10, so there is no fallback, but evaluators cut at degree
       7 (study, equation 2.3.8 with E = 8) give all 80 error values wrong
       with tx_uncorrectable low.
     - serious
     - Joint evaluators are S_l(x) Lambda(x) mod x^14, 14 coefficients.
     - model/test_model.py (cut evaluator miscorrects, full one does not);
       bench run ``test=bursts`` (9, 10, 14 and 15 columns)
   * - R2
     - Groups g and g+1 back to back: g+1's handoff ends while g is still
       being searched, so one coefficient set is overwritten mid-group.
     - serious
     - Two coefficient sets in ``rsd_chien``, swapped between column 254
       and column 0.
     - bench run ``test=workload`` (errors in every group, back to back);
       unit bench tests/unit/datapath (set swap)
   * - R3
     - A host reads a counter right after the address byte. The round trip
       into the core takes up to 36.5 ns against 25 ns, a live counter can
       tear, and a falling-edge spi_miso misses its 20 ns budget.
     - serious
     - Turnaround byte on reads, one-cycle copy into a held read word,
       spi_miso launched on the rising edge.
     - bench run ``test=spi`` (counters read while counting); spi_miso
       output slack in the signed-off timing (not run yet)
   * - R4
     - rst_n is released while the bus is idle and the host then writes.
       A reset synchronizer on spi_sclk releases only at the second edge
       of the frame, so the first command bits are lost.
     - serious
     - Frame logic held by rst_n until spi_cs_n is seen high, released by
       the falling edge of spi_cs_n, timed as recovery.
     - bench runs ``test=reset_spi`` and ``test=reset_hard`` (first frame
       after each reset, a frame cut by rst_n)
   * - R5
     - tx_data launched on the rising edge with a delay chain: the chain
       must lie between 1.56 and 1.74 ns at the fast corner, which no
       chain holds across corners.
     - serious
     - Falling-edge launch, forwarded clock delayed about 2 ns.
     - signed-off tx output slack at the slow and fast corners (sign-off
       of run r24). It still fails, by 0.574 ns of hold at the slow corner
       and 0.192 ns of setup at the fast (``timing.rst``), and is listed
       in signoff/pending
   * - R6
     - Back-to-back groups start at 0, 1,020 and 2,040 and group 0's slot
       is at 2,056. A single timer reloaded by rx_sog never reaches it.
     - moderate
     - One slot timer for each group in flight.
     - bench runs ``test=workload`` and ``test=framing`` (back to back and
       with small gaps, latency of every group)
   * - R7
     - A solve of 1,397 core cycles ends about 9 cycles after its drain
       must start, while the limit still passes.
     - moderate
     - The specification derives the deadline from its stations (1,391
       core cycles, and 1,399 once row T11 counted every register stage,
       with the group time of 1,397 the tighter bound); the design bound
       is 1,118 at 16 multipliers and 862
       at 32; the locked limit is 1,370.
     - bench figure solve_cycles at GF_MULTS 16 and 32 (``make bench-gf``)
   * - R8
     - A new rx_sog arrives at transfer 500. Under "output is input
       delayed by D" the tx side sends a tx_sog and 500 transfers of the
       next group's bytes.
     - moderate
     - Only accepted groups are sent; a dropped group's slots stay idle
       and the framing error is counted.
     - bench run ``test=framing`` (rx_sog at transfers 1, 500 and 1,019,
       a one-cycle drop of rx_valid)
   * - R9
     - A centred SRAM column puts the east band at 72% and the north band
       at 63% cell density.
     - moderate
     - Column moved about 150 um south and 60 um west; band densities
       checked at the first placement and at freeze.
     - scripts/check_floorplan.py band densities on the placed database
   * - R10
     - SRAM clock branch only 0.5 ns early: the address hold of 1.02 ns at
       the slow corner needs 0.57 ns of data delay on all 43 used inputs
       of six macros.
     - moderate
     - SRAM branch planned 1.0 ns early at the slow corner.
     - signed-off hold slack into the SRAMs and the count of hold buffers
       on their inputs. Sign-off of run r24 passed, at +0.376 ns into the
       SRAM inputs at the slow corner and +0.134 ns at the fast, with 139
       hold buffers on those inputs and the SRAM branch 0.97 ns ahead of
       the registers at the slow corner
   * - S1
     - A dropped group never frees its slot timer. Three truncated groups
       occupy all three timers and the next good group gets no slot; a
       timer left to run to its slot fails for rx_sog at 0, 10, 20 and 30.
     - moderate
     - The framing error frees its timer in the same cycle, before a new
       rx_sog in that cycle claims one.
     - bench run ``test=framing`` (four and more closely spaced truncated
       groups, then back-to-back good groups)
   * - S2
     - spi_cs_n rises right after the last write bit, before the core has
       taken the write through its synchronizer, and the frame reset
       clears the address and data.
     - moderate
     - Address and data are captured on the last bit's edge in holding
       registers that only rst_n resets.
     - bench run ``test=spi`` (earliest spi_cs_n rise at several core_clk
       phases)

Checked and found sound by the first review: the syndrome definition and
Horner order, the search order against the drain order, the study's
error-value formula for roots alpha^1 to alpha^16, the byte-to-word map,
the pad count and ring size, the cell area estimate, the solver schedule at
16 and 32 multipliers, the SRAM read path, the rx input window, the static
IR drop estimate and the channel routing room.

Review of the rising-launch transmit structure
----------------------------------------------

The feasibility table of the transmit window (``timing.rst``) proposed a
rising launch with the offset on each data path. That change of the
transmit port's launch and forwarding was reviewed by one reviewer who had
no part in it and saw only the requirements, the specification with the
change and the floorplan document. The structure was laid out in run r27
and missed the window, and ``main`` kept the falling launch until release
1.3. The findings below were recorded against the structure as reviewed.
The last column says how the structure of release 1.3 (next section)
settles each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - T1
     - The 0.12 ns margin is smaller than the derates on the paths after
       the tap, the uncertainty, the output spread and the pads' rise
       against fall, and the specification does not say which of them it
       counts.
     - blocking
     - Time the routed layout with sign-off at both corners before the
       structure is taken.
     - sign-off timing of run r27: output setup at slow -0.145 ns, output
       hold at fast -0.138 ns. Failed, structure not adopted
   * - T2
     - The margin holds only if the offset scales 2.3 times from slow to
       fast, and wires do not.
     - should fix
     - Give the target and its tolerance, and measure each output's offset
       at both corners.
     - run r39: W from +0.280 to +0.474 ns per output on r27; run r40
       (release 1.3 structure): every chain set on the routed layout by
       sign-off's timing, S +0.225 ns or more, H +0.073 ns or more.
       Closed
   * - T3
     - The delay cell, its step, the stage that inserts it, its protection
       from repair and the tap are not specified.
     - should fix
     - State them, and check the routed netlist's tx paths by script.
     - ``flow/tx_chains.tcl`` (stage 5_4_tx, cells dlygate4sd3_1 to buf_1,
       chains and nets kept from repair) and ``make check-tx-chains``, which
       compares the final netlist with the chains the stage recorded and
       fails on ``tests/cases/tx_chain_faults.py``'s bad inputs. Closed
   * - T4
     - The floorplan's clock trees still give the delay chain on tx_clk.
     - should fix
     - Document fix with the structure.
     - ``floorplan.rst`` Clock trees: the hand-built tx branch. Closed
   * - T5
     - The pad-register rule leaves no room for delay cells or pad drivers,
       and the 0.13 ns spread figure belongs to the old structure.
     - should fix
     - Document fix and a new spread figure from the layout.
     - ``floorplan.rst`` Pad registers: the chain and buf_8 between register
       and pad. Closed
   * - T6
     - The bus plan's tx output row lists the stage registers.
     - should fix
     - Regenerate the row on the adopted layout.
     - bus plan of the release run (``floorplan.rst`` Bus plan). Closed
       with the release
   * - T7
     - With no falling-edge tx registers the chains no longer start on
       falling-edge flops, and the documents do not say what heads them.
     - should fix
     - Count the falling-edge flops and check their chain positions.
     - a falling-edge head flop per chain (``floorplan.rst`` Scan), checked
       by ``check-floorplan`` and the scan check. Closed
   * - T8
     - In shift mode tx_clk carries core_clk, and the timing of the scan
       outputs against it is not stated.
     - should fix
     - Document fix and a shift-mode timing report of tx_data[7:0].
     - shift-mode output checks of run r40's sign-off timing (met).
       Closed
   * - T9
     - A bench that checks only latency cannot see which edge launches the
       data.
     - should fix
     - A bench check that the outputs change only at a rising rx_clk edge.
     - tx monitor: fails the falling-edge RTL of release 1.2 ("tx outputs
       changed away from a rising edge of rx_clk"). Closed
   * - T10
     - The reset of the pad registers, once they take the stage registers'
       place, is not stated.
     - should fix
     - State it and check it in the four-state reset simulation.
     - ``make check-reset-x`` on the RTL and on run r40's final netlist: 0
       unknown samples, each tx bit named. Closed
   * - T11
     - The solve budget S is one cycle conservative (2,056 - 1,019 =
       1,037), and the latency table lacks the column register.
     - note
     - Document fix.
     - ``specification.rst`` Solve deadline: every register stage from the
       last input transfer (edge 1,019) to the formatter's sampling edge
       (2,056), with both column registers; 2,056 - 1,019 = 1,037 rx
       cycles, of which the fixed stages take 15.68, so S = 1,021.3 rx
       cycles (T <= 1,399 core cycles), and the group time (1,397 core
       cycles) is the tighter bound. A simulation that held the first
       group's handoff left it at 2,056 with T = 1,399 and underran at
       1,400. Bench latency 2,056 on every run. Closed
   * - T12
     - The RTL-freeze section cites no run for the change.
     - should fix
     - Cite the bench, coverage and proof runs.
     - the specification's RTL-freeze table cites the bench, coverage and
       mutant run of the change. Closed
   * - T13
     - The duty cycle matters only where a falling-edge endpoint of rx_clk
       remains.
     - note
     - State the edge, and report falling-edge endpoints.
     - no falling-edge endpoint of rx_clk is left on a port path; the duty
       cycle requirement stays as stated in ``interface.rst``. Closed
   * - T14
     - rsd_test_mux is not in the wrapper list, and the kit cells of the
       chain are not named.
     - note
     - Document fix.
     - ``specification.rst`` Units and data flow: the wrapper table has
       ``rsd_test_mux`` (sg13g2_mux2_1, kept: the 19 tx test muxes and the
       four reset bypasses), and Clocks and modes names the tx chain cells
       (sg13g2_dlygate4sd3_1, dlygate4sd2_1, dlygate4sd1_1, buf_1), the
       buf_8 pad driver and the sg13g2_dfrbpq_1 pad registers. Closed
   * - T15
     - The cell and register counts are from before the change.
     - note
     - Take the next synthesis report's counts.
     - synthesis of release 1.3's RTL: 36,993 cells, 9,015 registers.
       Closed

Review of the spine tap and routed chain structure
--------------------------------------------------

Release 1.3 changes the transmit port again: the test muxes move ahead of
the rising-edge pad registers, tx_clk leaves a spine along the east pads,
each chain is set on the routed layout, and each scan chain starts on a
falling-edge head flop. One reviewer who had no part in it read only the
requirements, the specification, the floorplan document and the timing
document, and worked the cases below. Nothing was laid out before the
review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - TX1
     - If the pad registers stand behind the stage registers, tx_sog is
       sampled at edge 2,057, not 2,056.
     - high
     - The pad registers take the stage registers' place, as the
       specification now says.
     - bench latency 2,056 on every run (sign-off run of the changed RTL,
       bench 17 of 17). Closed
   * - TX2
     - The closure rests on the model, and r27 came out 0.9 ns of W under
       it by its worst two outputs.
     - high
     - Measure r27 per output, and lay out a trial with the routed stage
       before taking the structure.
     - run r39 (r27's W is +0.280 to +0.474 ns per output) and run r40
       (every output meets both checks at sign-off). Closed
   * - TX3
     - The documents give three different tx_clk paths, and the range
       table is 0.11 ns off its own terms.
     - low
     - One path in every document, and the laid-out row beside the table.
     - ``specification.rst`` Clocks and modes, ``timing.rst`` and
       ``floorplan.rst`` Clock trees give the one path that
       ``flow/cts.tcl`` builds (tx branch buf_16, spine buf_16, one buf_8
       into the pad), and the model's path is marked as the model's. The
       range table counts the chain's mean delay and the terms table the
       delay on each check's edge, which is the 0.10 ns: a rerun of
       ``scripts/tx_window.tcl`` (after its corners were read from the
       common table) gave the row again, 3.46 to 3.87 ns with the best
       chain at 3.76 ns and +0.119 ns, from a mean of 3.816 ns at 6t. The
       laid-out row of run r40 stands beside the table. Closed
   * - TX4
     - The held-low outputs are now timed in shift mode, which the timing
       document denies.
     - low
     - Reword.
     - ``timing.rst`` Port budgets; shift output checks of run r40 met.
       Closed
   * - TX5
     - The pad register hop at the end of each chain crosses from the
       core_clk tree into the rx_clk tree in shift mode.
     - low
     - State it and cover it in shift repair and sign-off.
     - shift hold of run r40's sign-off timing (met at slow and fast).
       Closed
   * - TX6
     - The cut from rx_data[7:0] to the chain heads is a false path inside
       rx_clk with no listed reason or check.
     - low
     - List it and check that the heads drive only SCD pins.
     - ``timing.rst`` Exceptions; the scan check fails a head whose output
       reaches any other pin (bad input ``head_fanout.v``), and the
       equivalence proof holds scan_en at 0. Closed
   * - TX7
     - The bus plan still puts the chain heads at the east edge.
     - low
     - Correct the note.
     - ``floorplan.rst`` Bus plan. Closed

Review of the spare cells and the metal ECO
-------------------------------------------

Releases 1.4 and 1.5 add spare cells and make one change of the
specification in metal. One reviewer who had no part in them read the
documents, the patch, the spare and ECO scripts, their checks and the
results of run r43, and worked the cases below by simulation of the
patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.4's sign-off in run r43 fails its record check: core
       setup at slow is +0.046 ns against +0.225 recorded, and the wire
       length 3.4% longer.
     - medium
     - Record the new figures, with the spares as the change since
       release 1.3.
     - ``runs/signoff.csv`` recorded by run r44. Closed; the setup margin
       stays in the open items
   * - E2
     - The interface gave INT_STATUS and irq latencies from the write, but
       counted the write from the SPI frame elsewhere; a simulation of the
       patched RTL clears INT_STATUS at the fifth core_clk edge after the
       40th spi_sclk edge, not the first.
     - medium
     - Count from the write reaching CONTROL, and give the bound from the
       40th spi_sclk edge.
     - ``interface.rst`` Registers; the bench watches irq from eight
       core_clk periods after the 40th edge. Closed
   * - E3
     - An event in the cycle of the write that sets SOFT_RESET gives one
       cycle of irq with INT_STATUS already zero.
     - low
     - State it, and tell hosts to clear INT_ENABLE first.
     - ``interface.rst`` Registers. Closed as specified behaviour
   * - E4
     - The concurrent-requests row on soft reset during an SPI frame still
       said soft reset leaves every register alone.
     - low
     - Name INT_STATUS as the exception.
     - ``interface.rst`` Concurrent requests. Closed
   * - E5
     - With rx_clk stopped during soft reset, an underrun pulse arrives
       about 33 ns after SOFT_RESET clears and sets INT_STATUS.UNDERRUN.
       This predates release 1.5.
     - low
     - Release 1.6 stated it and required two rx_clk edges while
       SOFT_RESET is 1. From release 1.7 the soft reset resets the rx_clk
       domain without an edge, and no underrun is delivered again (V1, V2).
     - ``test_soft_reset_rx_stopped`` (inside ``test=soft_reset_disabled``)
       runs soft reset with rx_clk running, at exactly two edges and
       stopped, after one underrun and after two, and expects no underrun
       delivered again in any of them. Closed
   * - E6
     - The SPI and chip smoke unit benches still expect ID 0x52534431.
     - low
     - Patch them with the RTL.
     - Taken into the RTL with release 1.6. On the RTL as it now stands
       the SPI unit bench passes 11 of 11 and the chip smoke unit bench
       passes (ID 0x52534432 read, counters right before and after its
       soft reset), both in Verilator. Closed
   * - E7
     - The layer comparison keyed placements by the child cell's index,
       so two files with the same geometry in another cell order read as
       different (seen on the bad input, which KLayout rewrites).
     - low
     - Key placements by transformation and array alone.
     - ``scripts/compare_layers.py``. Closed
   * - E8
     - The scan check counts only scan flops, so a spare flop used by an
       ECO as a register would pass unscanned.
     - low
     - Hold every plain flop to the chain heads, tx pad registers and
       free spares.
     - ``tests/scan/scan_chains.py`` finds flops by the kit's models,
       counts the plain ones by class (tx pad register 19, chain head 8,
       free spare 87 on release 1.4's final netlist) and fails a plain
       flop that drives a net and is neither a tx pad register nor a chain
       head. The bad input ``spare_used.v`` (a free spare flop driving a
       spare inverter) fails it, where the earlier check passed it, and
       the five earlier bad inputs still fail. Latches and the clock
       gates' latches are not counted. Closed

Review of release 1.6's spare and SRAM-input plan
-------------------------------------------------

Release 1.6 places the spares after global placement and raises the SRAM
lead. One reviewer who had no part in the plan read the requirements, the
specification, ``floorplan.rst``, run r45's record, the scripts of the
plan and the stage reports of runs r46a to r46c, before the release
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - Out of the channels the buffers' logic stands a median 158 to 288
       um from a spare, where release 1.4's channel clusters gave 94 to
       111 um, and run r45 found those clusters cost nothing.
     - high
     - Put spares back near the channels.
     - Clusters stay out of the fences and the bus bands, as the plan
       asks, and each channel gets two, at its west and east mouths
       (``floorplan.rst``, Spare cells). In run r46h a channel's cells
       stand a median 176 to 204 um from a spare and at most 300 um (426
       um with the first form of the rules). The middle of a 417 um
       channel stays about 210 um from either mouth, so the medians of
       release 1.4 are not reached. Open
   * - S2
     - The density search took clusters to tile fringes and the core
       edge: 16 of 18 grid clusters 88 to 180 um from their points, 11
       within 17 um of the core edge, 17% of the cells beyond 200 um of a
       spare.
     - high
     - Make distance the objective under a density cap, keep clusters off
       the edge and apart, and print the coverage.
     - ``flow/spares.tcl`` takes the nearest span under 40% density, 40 um
       from the core edge and 20 um from another cluster; run r46e: every
       cluster in 26% to 54% density, cells a median 103 um from a spare,
       3.3% beyond 200 um. ``make check-spares`` fails above 10%. Closed
   * - S3
     - The search runs before the tree stage places its own cells along
       the edges (tx chains, leaves and drivers, scan heads, core_clk
       heads).
     - medium
     - Keep those strips clear.
     - The 40 um edge keep-out covers all of them, and the spare check
       recomputes it from the layout. Closed
   * - S4
     - A spare flop has D, CLK and RESET_B tied low and no tie-high near,
       and the scan check fails it once used, so a change that needs a
       register has no tried route.
     - medium
     - Add a tie-high, and write down what a used flop needs.
     - Each cluster holds a tie-high spare; ``floorplan.rst`` states that a
       used flop takes a core_clk leaf and stays an unscanned register
       that the change must list. No trial ECO with a flop was run. Open
   * - S5
     - The lead's reason cited routing as reading the SRAM inputs worse,
       where run r46b read them better; the lead ends one coarse cell long.
     - medium
     - Cite the figures of this layout.
     - ``flow/cts.tcl`` gives r46b's +0.03 ns before repair against the
       0.1 ns margin, and r45's figure as release 1.4's;
       ``floorplan.rst`` Clock trees gives the budget (lead 1.358 ns at
       slow, 0.584 ns at fast, worst pin +0.17 ns before repair). The
       extra length widens the read paths only. Closed
   * - S6
     - At fast the shift-mode trees behind the muxes arrived before
       core_clk in r46c, against the order the chains assume.
     - low
     - State the tolerance or balance at fast.
     - In run r46h rx_clk and spi_sclk registers arrive 0.024 and
       0.031 ns after core_clk at shift_fast, the order assumed, and shift
       hold at fast is +0.085 ns at sign-off. Not balanced at fast. Closed
       on the figure
   * - S7
     - The full setup repair at placement reworked the netlist (6,437
       cells resized, 2,089 buffers removed) with no proof of the placed
       netlist, and the placement's own loss was unrecorded.
     - medium
     - Record the cause, prove the placed netlist, limit the repair.
     - Run r46's record: the clusters cost 0.002 ns; the -0.54 ns path is
       the solver's. The repair takes only the worst ends, sizes nothing
       down and removes no buffer; ``make equivalence-proof
       EQ_STAGE=3_3_place`` on r46h: EQUIVALENT. The tree stage's
       shift_slow setup before repair (-0.143 ns) was not traced. Closed
   * - S8
     - The spare check compared the layout only with the stage's own
       table, and recomputed no rule.
     - medium
     - Recompute every rule from the layout, with bad inputs.
     - ``scripts/check_spares.py`` recomputes fences, bus bands, edge,
       spacing, rows, fixed cells, halos, blockages, reach, left-out grid
       points and coverage; ``tests/cases/spares_rules.py`` writes four
       bad layouts and two DEF faults join the earlier two, each caught.
       Closed
   * - S9
     - A bus band across the whole core closed 19% of its height.
     - low
     - Limit it to the column and the stations' fan-in.
     - The band runs 100 um either side of the column. Closed
   * - S10
     - Stale figures: the lead, the duplicated spi_sclk line, the
       column's y range, the cluster map, no records for r46.
     - low
     - Bring them up to date.
     - ``floorplan.rst`` and run r46's record; the cluster map comes from
       run r47. Closed
   * - S11
     - Pin access to spares under the TopMetal1 straps' via stacks is
       unchecked.
     - note
     - Try it in a trial ECO.
     - No trial ECO was run. Open

Soft reset and SPI frame timing, release 1.7
--------------------------------------------

These faults were found in release 1.6 from its specification and bench,
and the last three while the change was made. Each row names the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - One clean group leaves, rx_clk stops, CONTROL is written 0x3 and
       then 0x1, and rx_clk starts again. The rx_clk domain was never
       reset: the output FIFO's read side kept its pointer while the write
       side restarted at 0, and the next group underran at its first
       column. After nine groups every later group underran, until rst_n
       or a soft reset with rx_clk running.
     - high
     - Soft reset asserts the rx_clk domain's reset on the reset pins of
       its synchronizer, without an rx_clk edge, and releases it through
       the two stages (``specification.rst``, Resets). Both ends of every
       crossing are then reset together.
     - ``test_soft_reset_rx_restart`` (inside ``test=reset_soft``): one
       and nine groups before the soft reset, three and four after, each
       whole at D and no underrun. Release 1.6's RTL fails the run with 25
       errors. Closed
   * - V2
     - After one underrun (or any odd count), a soft reset with rx_clk
       stopped left the rx_clk side of the underrun toggle at 1 while its
       core_clk side was reset, so UNDERRUNS counted the same underrun
       again and INT_STATUS.UNDERRUN was set.
     - medium
     - As V1: the toggle is reset with its synchronizer.
     - ``test_soft_reset_rx_stopped`` (inside ``test=soft_reset_disabled``),
       after one underrun and after two. Release 1.6's RTL fails the run
       with 11 errors. Closed
   * - V3
     - No document bounded when the tx outputs go idle after soft reset.
       Release 1.6 went idle within three rx_clk edges, and not at all
       while rx_clk was stopped.
     - low
     - As V1. The Resets table gives the bound: the first core_clk edge
       after the write that sets SOFT_RESET reaches CONTROL, with rx_clk
       running or stopped.
     - The bench checks every soft reset write: the tx outputs are idle
       1 ns after the sixth core_clk edge past the 40th spi_sclk edge,
       with a group leaving and rx_clk running (``test=reset_soft``) and
       stopped mid-group. Closed
   * - V4
     - With the run flag on the synchronizer's reset pins, a 0 shifted
       through the run flag's scan flop would clear the synchronizer's
       flops in the middle of a shift.
     - medium
     - A kept test mux gives the synchronizer's flops rst_n alone in test
       mode, as the other reset bypasses do.
     - The scan check shifts every chain of the routed netlist end to end
       (``make check-scan``, run r50: 8 chains, 0 bits wrong). Closed
   * - V5
     - spi_cs_n may rise right after the 40th spi_sclk edge of a write.
       Its clear of the frame registers then races that edge's capture in
       the holding registers, and its fall races the first edge at the
       frame registers' reset pins. Release 1.6 bounded spi_cs_n only
       against core_clk and cut its hold, so neither check was timed.
     - medium
     - spi_cs_n is timed against spi_sclk with an early input delay of
       0 ns, so removal at the frame registers is in sign-off's slack.
       The hold through the frame registers' clear-to-Q arcs, which the
       sign-off timing does not follow, is read by
       ``scripts/frame_clear.tcl`` at both corners
       (``timing.rst``, SPI timing).
     - Sign-off slack (removal +0.342 ns at fast) and ``make
       frame-clear`` (+0.858 ns at slow, +0.262 ns at fast) with its bad
       input ``frame_clear_late_capture.tcl``, run r50. Closed
   * - V6
     - The tx chains were centred where setup at slow equals 2.6 times
       hold at fast, which leaves hold a fifth of the range. One output
       that the routed rounds left 0.04 ns towards setup read +0.069 ns of
       hold at sign-off, below the +0.07 ns target (run r48b).
     - low
     - Centre each chain in the range that keeps the +0.07 ns target on
       both checks (``flow/cts.tcl``, ``flow/tx_chains.tcl``).
     - Sign-off slack, run r50: +0.170 ns setup, +0.099 ns hold. Closed
