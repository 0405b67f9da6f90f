r06: interfaces on the RTL-freeze outline, before the fixes
==========================================================

Run ``iface`` first took the present RTL and the RTL-freeze outline
(die 1,934 x 2,598 um) through placement and the back end with the flow as
it stood, to separate what the new netlist and outline change from what the
interface fixes in r07 and r08 change. The reference is the back end of run
``main``, whose placement is from the first outline.

Shift-mode outputs
------------------

In ``main`` the shift mode missed by 4.6 ns on tx_data[15:8], tx_valid,
tx_sog and tx_uncorrectable. Its netlist predates the hold muxes: those pads
are driven straight from the falling-edge tx registers (through repair
inverters), so there was nothing for case analysis to hold. In this run's
netlist each of them has its ``rsd_test_mux`` with A1 on a
``sg13g2_tielo``. The timer takes the tie cell's constant function and
test_mode = 1 through the mux: ``report_disabled_edges`` in shift mode lists
every arc of the eleven muxes as constant (A1=0 S=1), and the eleven pads
read constant 0. The outputs carry no check in shift mode, and no
constraint had to change.

Results
-------

Back end, after routing and extraction. Setup and hold are worst slacks in
ns, func mode at the slow and fast corners and shift mode at the slow one.

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - r06
   * - func slow setup / hold
     - -0.061 / -0.988
     - -0.212 / -0.916
   * - func fast setup / hold
     - -0.407 / +0.091
     - -0.477 / +0.105
   * - shift slow setup / hold
     - -4.619 / +0.325
     - +3.201 / +0.321
   * - rx_clk registers west of the SRAM column
     - 1 of 355
     - 0 of 355
   * - spread of the tx outputs' late arrivals, slow
     - 0.45
     - 0.69
   * - hold buffers (cells ``hold*``)
     - 1,050
     - 1,251

Both setup misses in func mode are the chain heads' scan inputs
(``rx_data[3]`` to ``u_core.u_tx.tx_data[7]/SCD``, -0.21 ns slow, -0.48 ns
fast), which r07 treats. The tx window at the pins, from a timing session
on ``6_final`` (early and late tx_clk, earliest and latest change of any
output; the outputs must change 1.55 to 4.25 ns after tx_clk once the duty
cycle and uncertainty are counted)::

    main slow: tx_clk at its pin 10.04 to 10.92 ns, outputs change 0.57 to 3.21 ns after it
    main fast: tx_clk at its pin 4.32 to 4.70 ns, outputs change 2.92 to 4.55 ns after it
    r06 slow:  tx_clk at its pin 9.87 to 10.76 ns, outputs change 0.63 to 3.60 ns after it
    r06 fast:  tx_clk at its pin 4.25 to 4.64 ns, outputs change 2.95 to 4.69 ns after it

The 2.6 to 2.9 ns from the first to the last change at the slow corner is
mostly the early and late arrival of the clock and of the data at the same
output. The outputs' own spread is the smaller figure in the table.

The placer put every rx_clk register east of the column, the rx pad
registers 0.8 to 0.95 mm from their pads (x = 1,128 to 1,270 um, the pads'
core pins at 320 um) and the tx registers up to 1.1 mm from theirs (along
the east edge), so the west branch of the rx_clk tree was left out.

Input pads still showed 1.09 ns slew against the 1.0 ns limit (r08).
