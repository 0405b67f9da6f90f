r04: placement with the flow constraints
========================================

From this run the flow reads ``constraints/flow.sdc``: the functional
constraints with ``scan_en`` released, so that shift paths between flops are
timed and repaired, and with the tx outputs cut until the clock tree gives
tx_clk its forwarding delay. The netlist had 36,973 cells and 9,034
registers. The outline is still the first die, 1,870 x 2,500 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, 5% derates, 0.25 ns setup uncertainty)
     - r03 (func.sdc)
     - r04 (flow.sdc)
   * - worst setup slack, all endpoints
     - -5.679 ns
     - -2.536 ns
   * - total negative slack
     - -128.25 ns
     - -19.77 ns
   * - worst setup slack, scan data pins cut
     - -5.679 ns
     - +0.094 ns
   * - worst hold slack
     - -0.430 ns
     - -0.454 ns
   * - placed utilization
     - 57.8%
     - 57.8%
   * - global placement overflow
     -
     - 0.098

The worst functional path is core_clk from ``u_core.u_rx.wr_en`` through the
address select of ``u_buf[0]`` to its ``station_addr_b[0]`` register, 6.40 ns
against 6.49 ns required: the select drives the stations of all three
buffers, which sit in three channels 350 um apart. The 2.5 ns misses are on the
chain heads' scan inputs: ``rx_data[i]`` enters with 4.5 ns of input
delay on rx_clk and reaches a falling-edge flop half a period later. That
path exists only in shift mode, where ``constraints/shift.sdc`` gives it
16 ns of a 40 ns period, but the flow constraints time it against rx_clk. The
hold misses (-0.45 ns) are from the station registers into the SRAMs, left
for the clock tree stage.

Bands and outline
-----------------

Cell density of each band after detailed placement
(``scripts/check_floorplan.py``): west 53.3%, north 54.8%, east 54.3%,
south 54.3%. None is above 60%, so the column stays 60 um west and 150 um
south of the core centre.

The scan netlist with the SRAMs covers 1,147,034 um2. For 52% utilization
the scan swap stage derives a core of 1,196 x 1,844 um and a die of
1,906 x 2,554 um at the present aspect ratio. That outline goes into
``die_width`` and ``die_height`` at RTL freeze.

Not yet run: clock tree, routing and any check after them.
