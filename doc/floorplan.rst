Floorplan, grid, clocks and scan
================================

The chip is pad-limited in height. The west and east sides carry 22 pads
each, so the die is set by the pad ring, and the core inside it is sized
for the logic. ``flow/settings.tcl`` holds every figure below, and the
flow scripts find the pads, macros and channels by query.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,870 x 2,500 um (first outline, before RTL freeze)
   * - core
     - 1,159.68 x 1,787.94 um, 355 um inside each die edge
   * - ring depth
     - 70 um seal-ring offset, 70 um bond pad, 180 um pad, 35 um to the core
   * - pads
     - 80 x 180 um, corners 180 x 180 um, equal gaps filled with I/O fillers
   * - signal routing
     - Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid and the ring

The core ring needs 14.5 um of each 35 um margin. The first outline gives
57.8% utilization at placement (run r04). The measured area with scan flops
and SRAMs, 1,147,034 um2, gives a die of 1,906 x 2,554 um for the target of
52%, which the outline takes at RTL freeze.

Pad list
--------

The pinout is kept from the previous board. West and east run north to
south, north and south run west to east. Signal pad instances are
``u_pad_<pin>`` (``u_pad_rx_data_7`` for rx_data[7]); supply pads are
``u_pad_<supply>_<side>_<n>``.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west (22)
     - rx_data[15:8], rx_sog, rx_valid, VDDIO, rx_clk, VSSIO, scan_en,
       rx_data[7:0]
   * - east (22)
     - tx_data[15:8], tx_sog, tx_valid, VDDIO, tx_clk, VSSIO,
       tx_uncorrectable, tx_data[7:0]
   * - north (10)
     - test_mode, VDD, VSS, VDDIO, core_clk, rst_n, VSSIO, VDD, VSS, irq
   * - south (10)
     - spi_sclk, VDD, VSS, VDDIO, spi_cs_n, spi_mosi, VSSIO, VDD, VSS,
       spi_miso

Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA, and the supplies
sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.
Every output drives 8 pF on the board.

SRAM column
-----------

The six SRAMs (416.64 x 118.78 um each) stand in one column, north to
south: A0 (R0, pins down), channel 0, B0 (MX, pins up), gap, A1, channel 1,
B1, gap, A2, channel 2, B2. The channels are 80 um and the gaps 30 um, so
the column is 1,014.6 um tall (y 589.68 to 1,604.32 um). Its centre lies
60 um west and 152.3 um south of the core centre, so that the solver's north
band and the search's east band have room.

- Each channel is an exclusive fence for its buffer's write station and
  read capture flops (118 cells, 29% full in run r04). The capture flops
  sit under the SRAM pins, since nothing may stand between the SRAM's
  outputs (5.3 ns clock-to-output at the slow corner) and them.
- The gaps are hard placement blockages and the macros have 10 um halos.
- The write bus enters each channel from the west and the read bus leaves
  to the east, on Metal3 in the channel.

Pad registers
-------------

Every rx and tx signal pad has its own register in the row beside the
pad's core pin, and every tx pad its test mux next to that register
(``flow/pad_registers.tcl``). They are fixed before global placement, so
the rx inputs and the tx outputs each see the same short path to their
pads. The outputs then differ from each other by 0.13 ns at the slow
corner (run r07).

Bands
-----

Logic is left to the placer, which groups it around the column by its
connections. The floorplan check (``scripts/check_floorplan.py``) measures
each band's cell density against the 60% ceiling.

.. list-table::
   :header-rows: 1

   * - band
     - holds
     - density, run r04
   * - west
     - rx pad registers, input FIFO, deinterleaver, syndrome array
     - 53.3%
   * - north
     - solver
     - 54.8%
   * - east
     - search, correction, output FIFO, tx pad registers
     - 54.3%
   * - south
     - SPI port and registers
     - 54.3%

Power grid
----------

Core supply enters only at the two VDD and two VSS pads on each of the
north and south sides. A 10 um core ring on TopMetal1 and TopMetal2 joins
them, each pad with its own 10 um wire. TopMetal1 straps run north to south
and carry the current to the middle of the die, and TopMetal2 straps run
east to west to spread it. Metal1 rails follow the rows. Over each SRAM,
Metal5 straps cross its Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and join
TopMetal1.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch for each net
   * - TopMetal1 straps
     - 6 um
     - 37.8 um
   * - TopMetal2 straps
     - 6 um
     - 75.6 um
   * - Metal5 over SRAMs
     - 2 um
     - 10 um
   * - Metal1 rails
     - 0.44 um
     - row pitch

The strap pitch was set by the drop, not by the straps' own resistance.
The first pitch of 75.6 um left the rails beside the SRAM column fed from
one side over 60 to 70 um of Metal1, and VSS dropped 3.48% at 46.8 mW
(run r02). At 37.8 um both rails stay under 0.9% at that power, about 1.9%
scaled to the planning figure of 100 mW. The power figure comes from
default activity at placement; the sign-off's figure from the workload
replaces it.

Clock trees
-----------

- core_clk enters at the north centre and runs down the column. The SRAM
  clock pins get their own branch, planned 1.0 ns ahead of the mean
  register arrival at the slow corner (about 0.45 ns at the fast), which
  widens the read path and covers the SRAM's address hold of 1.02 ns.
- rx_clk enters at the west centre. Its tree is built in four branches by
  unit: the rx pad registers along the west pads, the rest of the west
  side (input FIFO write side), the east side (output FIFO read side), and
  the tx registers with the tx_clk forward point. The trunk to the east
  crosses the column at channel 1, and a trunk delay keeps the port
  registers within 0.5 ns of the clock's mean arrival (run r08).
- tx_clk is rx_clk forwarded through a delay aimed at 2.8 ns at the slow
  corner (``timing.rst``).
- spi_sclk gets its own tree from the south.
- In shift mode ``rsd_clock_mux`` cells put core_clk on the rx_clk and
  spi_sclk roots. Clock gates (sg13g2_slgcp_1 behind ``rsd_clock_gate``)
  take scan_en as their test enable.

Scan
----

Every flip-flop is swapped for its scan twin after the floorplan (9,034 in
run r04), and eight chains are stitched by location after the first global
placement, 1,129 or 1,130 flip-flops each. Chain i starts at the core side
of the rx_data[i] pad and ends at the scan-out input of the tx_data[i] test
mux. The 19 falling-edge flip-flops stand at the heads of the chains, so
that every chain ends on a rising-edge flip-flop, and no chain ends on the
first stage of a synchronizer. scan_en is buffered to a fanout of 8. The
chain order is written to ``scan_chains.tsv`` in the flow's build folder,
which the scan shift check reads.
