r38: release 1.2 rebuilt on a new machine
=========================================

The build machine was replaced. ``make signoff`` ran on a clean clone of
commit f247765 (release 1.2's design, commit b7c5372, with documents only
after it) with an empty build folder, to show that every figure of run r36
comes back from committed files. It took 101 minutes, with the mutant
proofs of run r37 and the equivalence tool's jobs on the same machine;
sign-off's DRC alone took 70 of them.

Sign-off
--------

From the run's log, with the notes of passing checks left out:

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 371 s
           fail output_hold/func/slow_1p08V_125C: -0.30872 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 4.742 ns in all [open: ...]
           fail output_setup/func/fast_1p32V_m40C: -0.28622 ns (at least 0), u_core.u_tx.tx_valid$_DFF_NN0_/Q to tx_valid; 19 of 21 endpoints miss, by 5.058 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 2722 s
           note: survivor 16 (all): rtl/rsd_clock_gate.sv:9: u_core.u_chien.g_high[0].g_coefficient.u_write_gate.clk inverted at pin CLK of u_core.u_chien.g_low[5].u_word.u_write_gate.u_cell
           note: survivor 107 (control): rtl/rsd_correct.sv:51: u_core.u_correct.ch_start is never reset
   PASS  drc          3 of 3 items passed, 4172 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN rsd_chip (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

The record check, which run r36 wrote and did not compare, now compared
every figure with ``runs/signoff.csv`` and found each within its bounds.

Against run r36
---------------

Every figure that both runs print is the same:

- synthesis 36,858 cells (sign-off's count); placement setup -0.301 ns,
  TNS -6.035 ns, hold -0.442 ns, cell area 895,969 um2, 51.7% utilization,
  band densities 44.8% to 47.4%;
- the back end's final report: setup -0.431 ns at fast, hold -0.267 ns at
  slow, on its own timing; cell area 974,026 um2;
- sign-off: the two tx rows above, electrical 19 of 19, power 74.37 mW,
  IR drop 0.20% (2.413 mV);
- the scan shift through all 8 chains (0 bits wrong) and the four-state
  reset checks on RTL and on the final netlist (0 unknown samples);
- the bench at GF_MULTS 16 and 32 (879 and 809 solve cycles), the bus
  plan, the hand-off views' slacks (setup 0.134 / 0.058 / -0.291 ns and
  hold -0.321 / 0.146 / 0.063 ns at slow / typical / fast), and 115 hold
  buffers.

Antennas by the stricter reading
--------------------------------

Sign-off's antenna check reads the LEF, which gives the bond pads and the
output pads no gate area, and the kit's antenna deck counts a diffusion
(a diode, or a driver's output) as protecting a net even where only a
higher metal joins the two. The kit's antenna deck was run by hand on
this run's final GDS in a stricter reading (a run-time copy, not
committed): at each metal a net counts as protected only by a diffusion
that the metals so far already join to it, and every other net is held
to a ratio of 200. It found no marker, in 48 minutes.
