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
     - 1,934 x 2,598 um (5.025 mm2), the outline at RTL freeze
   * - core
     - 1,223.52 x 1,886.22 um, 355 um inside each die edge
   * - ring depth
     - 70 um seal-ring offset, 70 um bond pad, 180 um pad, 35 um to the core
   * - pads
     - 80 x 180 um, corners 180 x 180 um, equal gaps filled with I/O fillers
   * - signal routing
     - Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid and the ring

The core ring takes 29.5 um of the 35 um margin on the north and south
sides and 26.5 um on the west and east (Power grid). The first outline, a die
of 1,870 x 2,500 um, gave 57.8% utilization at placement (run r04). At RTL
freeze the core was sized from the area that run r04 placed with scan flops,
repair buffers and the SRAMs, 1,199,183 um2, for 52%, and the die follows
from the pad ring around it. Placement at this outline reads 51.7% (run
r29).

Pad list
--------

The pinout is kept from the previous board, whose side for each pin the
interface gives. Leads are counted the usual way round the QFN, seen from
the top with the die's north edge at the top: lead 1 is the northmost pad
of the west side, and the count runs down the west side, east along the
south side, up the east side and west along the north side. The order
column counts along each side as ``flow/settings.tcl`` lists the pads and
``flow/pads.tcl`` places them: west and east from the north, north and
south from the west. The floorplan check (``scripts/check_floorplan.py``)
reads this table and holds every pad instance of the DEF to its side and
order, and the table to the settings.

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, which drives
16 mA into the board's 8 pF. Every signal pad draws on both the 3.3 V
IOVDD ring and the 1.2 V VDD ring, which the pads join by abutment. Each
side has one VDDIO and one VSSIO pad for the ring. A signal pad's
instance is ``u_pad_<pin>.u_pad`` (``u_pad_rx_data_7.u_pad`` for
rx_data[7]), a supply pad's ``u_pad_<net>_<side>_<n>`` with the net in
lower case (``u_pad_iovdd_west_0`` for the west VDDIO pad).

In scan shift, test_mode and scan_en are high and core_clk clocks every
register at 25 MHz through the clock muxes, which stop rx_clk and spi_sclk.
Chain i shifts in on rx_data[i] and out on tx_data[i]. rst_n reaches the
flops without its synchronizers and must stay high. The last column gives
each pad's use in shift.

.. list-table::
   :header-rows: 1

   * - lead
     - side
     - order
     - pad
     - instance
     - cell
     - direction
     - drive
     - supply
     - scan shift
   * - 1
     - west
     - 1
     - rx_data[15]
     - ``u_pad_rx_data_15.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 2
     - west
     - 2
     - rx_data[14]
     - ``u_pad_rx_data_14.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 3
     - west
     - 3
     - rx_data[13]
     - ``u_pad_rx_data_13.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 4
     - west
     - 4
     - rx_data[12]
     - ``u_pad_rx_data_12.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 5
     - west
     - 5
     - rx_data[11]
     - ``u_pad_rx_data_11.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 6
     - west
     - 6
     - rx_data[10]
     - ``u_pad_rx_data_10.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 7
     - west
     - 7
     - rx_data[9]
     - ``u_pad_rx_data_9.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 8
     - west
     - 8
     - rx_data[8]
     - ``u_pad_rx_data_8.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 9
     - west
     - 9
     - rx_sog
     - ``u_pad_rx_sog.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 10
     - west
     - 10
     - rx_valid
     - ``u_pad_rx_valid.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 11
     - west
     - 11
     - VDDIO
     - ``u_pad_iovdd_west_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
     - ring IOVDD, 3.3 V
     -
   * - 12
     - west
     - 12
     - rx_clk
     - ``u_pad_rx_clk.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - stopped at the clock mux
   * - 13
     - west
     - 13
     - VSSIO
     - ``u_pad_iovss_west_0``
     - sg13g2_IOPadIOVss
     - supply
     -
     - ring IOVSS
     -
   * - 14
     - west
     - 14
     - scan_en
     - ``u_pad_scan_en.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan enable, high
   * - 15
     - west
     - 15
     - rx_data[7]
     - ``u_pad_rx_data_7.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[7], chain 7
   * - 16
     - west
     - 16
     - rx_data[6]
     - ``u_pad_rx_data_6.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[6], chain 6
   * - 17
     - west
     - 17
     - rx_data[5]
     - ``u_pad_rx_data_5.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[5], chain 5
   * - 18
     - west
     - 18
     - rx_data[4]
     - ``u_pad_rx_data_4.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[4], chain 4
   * - 19
     - west
     - 19
     - rx_data[3]
     - ``u_pad_rx_data_3.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[3], chain 3
   * - 20
     - west
     - 20
     - rx_data[2]
     - ``u_pad_rx_data_2.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[2], chain 2
   * - 21
     - west
     - 21
     - rx_data[1]
     - ``u_pad_rx_data_1.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[1], chain 1
   * - 22
     - west
     - 22
     - rx_data[0]
     - ``u_pad_rx_data_0.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - scan_in[0], chain 0
   * - 23
     - south
     - 1
     - spi_sclk
     - ``u_pad_spi_sclk.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - stopped at the clock mux
   * - 24
     - south
     - 2
     - VDD
     - ``u_pad_vdd_south_0``
     - sg13g2_IOPadVdd
     - supply
     -
     - core VDD, 1.2 V
     -
   * - 25
     - south
     - 3
     - VSS
     - ``u_pad_vss_south_0``
     - sg13g2_IOPadVss
     - supply
     -
     - core VSS
     -
   * - 26
     - south
     - 4
     - VDDIO
     - ``u_pad_iovdd_south_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
     - ring IOVDD, 3.3 V
     -
   * - 27
     - south
     - 5
     - spi_cs_n
     - ``u_pad_spi_cs_n.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 28
     - south
     - 6
     - spi_mosi
     - ``u_pad_spi_mosi.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - not used
   * - 29
     - south
     - 7
     - VSSIO
     - ``u_pad_iovss_south_0``
     - sg13g2_IOPadIOVss
     - supply
     -
     - ring IOVSS
     -
   * - 30
     - south
     - 8
     - VDD
     - ``u_pad_vdd_south_1``
     - sg13g2_IOPadVdd
     - supply
     -
     - core VDD, 1.2 V
     -
   * - 31
     - south
     - 9
     - VSS
     - ``u_pad_vss_south_1``
     - sg13g2_IOPadVss
     - supply
     -
     - core VSS
     -
   * - 32
     - south
     - 10
     - spi_miso
     - ``u_pad_spi_miso.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - follows a chain flop
   * - 33
     - east
     - 22
     - tx_data[0]
     - ``u_pad_tx_data_0.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[0], chain 0
   * - 34
     - east
     - 21
     - tx_data[1]
     - ``u_pad_tx_data_1.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[1], chain 1
   * - 35
     - east
     - 20
     - tx_data[2]
     - ``u_pad_tx_data_2.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[2], chain 2
   * - 36
     - east
     - 19
     - tx_data[3]
     - ``u_pad_tx_data_3.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[3], chain 3
   * - 37
     - east
     - 18
     - tx_data[4]
     - ``u_pad_tx_data_4.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[4], chain 4
   * - 38
     - east
     - 17
     - tx_data[5]
     - ``u_pad_tx_data_5.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[5], chain 5
   * - 39
     - east
     - 16
     - tx_data[6]
     - ``u_pad_tx_data_6.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[6], chain 6
   * - 40
     - east
     - 15
     - tx_data[7]
     - ``u_pad_tx_data_7.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - scan_out[7], chain 7
   * - 41
     - east
     - 14
     - tx_uncorrectable
     - ``u_pad_tx_uncorrectable.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 42
     - east
     - 13
     - VSSIO
     - ``u_pad_iovss_east_0``
     - sg13g2_IOPadIOVss
     - supply
     -
     - ring IOVSS
     -
   * - 43
     - east
     - 12
     - tx_clk
     - ``u_pad_tx_clk.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - core_clk forwarded
   * - 44
     - east
     - 11
     - VDDIO
     - ``u_pad_iovdd_east_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
     - ring IOVDD, 3.3 V
     -
   * - 45
     - east
     - 10
     - tx_valid
     - ``u_pad_tx_valid.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 46
     - east
     - 9
     - tx_sog
     - ``u_pad_tx_sog.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 47
     - east
     - 8
     - tx_data[8]
     - ``u_pad_tx_data_8.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 48
     - east
     - 7
     - tx_data[9]
     - ``u_pad_tx_data_9.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 49
     - east
     - 6
     - tx_data[10]
     - ``u_pad_tx_data_10.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 50
     - east
     - 5
     - tx_data[11]
     - ``u_pad_tx_data_11.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 51
     - east
     - 4
     - tx_data[12]
     - ``u_pad_tx_data_12.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 52
     - east
     - 3
     - tx_data[13]
     - ``u_pad_tx_data_13.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 53
     - east
     - 2
     - tx_data[14]
     - ``u_pad_tx_data_14.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 54
     - east
     - 1
     - tx_data[15]
     - ``u_pad_tx_data_15.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - held low
   * - 55
     - north
     - 10
     - irq
     - ``u_pad_irq.u_pad``
     - sg13g2_IOPadOut16mA
     - out
     - 16 mA
     - IOVDD and VDD
     - follows the chain contents
   * - 56
     - north
     - 9
     - VSS
     - ``u_pad_vss_north_1``
     - sg13g2_IOPadVss
     - supply
     -
     - core VSS
     -
   * - 57
     - north
     - 8
     - VDD
     - ``u_pad_vdd_north_1``
     - sg13g2_IOPadVdd
     - supply
     -
     - core VDD, 1.2 V
     -
   * - 58
     - north
     - 7
     - VSSIO
     - ``u_pad_iovss_north_0``
     - sg13g2_IOPadIOVss
     - supply
     -
     - ring IOVSS
     -
   * - 59
     - north
     - 6
     - rst_n
     - ``u_pad_rst_n.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - reset of every flop, held high
   * - 60
     - north
     - 5
     - core_clk
     - ``u_pad_core_clk.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - shift clock, 25 MHz
   * - 61
     - north
     - 4
     - VDDIO
     - ``u_pad_iovdd_north_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
     - ring IOVDD, 3.3 V
     -
   * - 62
     - north
     - 3
     - VSS
     - ``u_pad_vss_north_0``
     - sg13g2_IOPadVss
     - supply
     -
     - core VSS
     -
   * - 63
     - north
     - 2
     - VDD
     - ``u_pad_vdd_north_0``
     - sg13g2_IOPadVdd
     - supply
     -
     - core VDD, 1.2 V
     -
   * - 64
     - north
     - 1
     - test_mode
     - ``u_pad_test_mode.u_pad``
     - sg13g2_IOPadIn
     - in
     -
     - IOVDD and VDD
     - shift mode, high

SRAM column
-----------

The six SRAMs (416.64 x 118.78 um each) stand in one column, north to
south: A0 (R0, pins down), channel 0, B0 (MX, pins up), gap, A1, channel 1,
B1, gap, A2, channel 2, B2. The channels are 80 um and the gaps 30 um, so
the column is 1,014.6 um tall (y 638.82 to 1,653.46 um). Its centre lies
60 um west and 152.3 um south of the core centre, so that the solver's north
band and the search's east band have room.

- Each channel is an exclusive fence for its buffer's write station and
  read capture flops (118 cells, 29% full in run r04). Buffers that
  placement puts inside a channel join its fence before legalization, so
  each channel holds about 390 cells, 37% full (run r29). The capture flops
  sit under the SRAM pins, since nothing may stand between the SRAM's
  outputs (5.3 ns clock-to-output at the slow corner) and them.
- The gaps are hard placement blockages and the macros have 10 um halos.
- The write bus enters each channel from the west and the read bus leaves
  to the east, on Metal3 in the channel.

Pad registers
-------------

Every rx and tx signal pad has its own register in the row beside the
pad's core pin, and every tx pad the test mux that feeds its register
next to it (``flow/pad_registers.tcl``). They are fixed before global
placement, so the rx inputs and the tx outputs each see the same short
path to their pads. Between a tx pad register and its pad the clock-tree
stage puts only the output's delay chain and a buf_8 beside the pad, and
the chain's cells stand together between the two.

Spare cells
-----------

A late functional fix should cost a metal respin, not a new base, so the
core carries spare cells from release 1.4 on. They stand in 32 clusters,
each one row of abutting cells that holds what a fix of a few gates needs.

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - use
   * - sg13g2_dfrbpq_1
     - 3
     - a register with reset, of the kind the pad registers and chain heads use
   * - sg13g2_inv_1
     - 3
     - inversion, or a gate's output made the other polarity
   * - sg13g2_buf_2
     - 2
     - a repeater on a rerouted net
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 3 each
     - gating, decodes
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a gate and an OR or AND in one stage
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
     - a select, or an inverted bit
   * - sg13g2_tiehi
     - 1
     - the reset level of a flip-flop put to use
   * - sg13g2_tielo
     - 6
     - hold the inputs, at most seven pins each

The mix follows the design's. In run r41's final netlist flip-flops are a
fifth of the cells and 59% of their area, NAND2, NOR2, AOI and OAI gates
and inverters most of the rest, and XNOR2 and XOR2 the GF multipliers. A
cluster is 86.4 um long and 327 um2, so the 32 clusters (800 cells,
10,460 um2) are 1.1% of the logic area at placement.

Clusters stand on a grid of 4 columns and 6 rows over the core. The six
grid points inside the SRAM column are left out. Each buffer gets two
clusters instead, at the west and east mouths of its channel, where its
write station's inputs come in and its read bus leaves. Eight more stand
where a fix is likeliest: beside the north and south halves of the rx and
of the tx pad registers (80 um inside the core edge), beside INT_STATUS
and the SPI port, beside the held read word and the counters (two), and
beside the correction unit's drain sequencer. The last four take their
points from run r41's placement of that logic.

``flow/spares.tcl`` places and fixes the clusters after global placement
and before detailed placement. In release 1.4 they were fixed before any
logic was placed, and run r45 (``runs/r45_spare_cost.rst``) traced what
that cost: fourteen clusters stood inside the solver's band, which moved
144 um south and lost 0.85 ns of placed setup and 0.33 ns of final setup.
The rules follow from that record and from the review of the plan
(``design_review.rst``, S1 to S11):

- Each cluster takes the nearest free row span within reach of its point
  whose surroundings (20 um on each side, two rows above and below) hold
  at most 40% of placed logic, or the least dense span where none is that
  clear. The reach is the grid tile for a grid cluster, 100 um for a pad
  half or a channel mouth and 60 um for a logic site. A cluster in
  whitespace moves few cells at legalization and splits no unit's cluster
  of critical paths, since those are the dense parts of the placement.
- No cluster stands in a channel's fence, nor in the bus band of a
  channel: 30 um above and below it, from 100 um west to 100 um east of
  the column, where the write bus enters and the read bus leaves.
- No cluster stands within 40 um of the core edge, where the tree stage
  puts the tx chains, leaves and pad drivers, the scan heads and the
  core_clk heads, nor within 20 um of another cluster.
- No cluster stands off a row, on a fixed cell, in a halo or on a
  blockage.

The stage prints the logic density around each cluster and the distance
from every placed cell to its nearest cluster. Run r46e placed every
cluster in 26% to 54% density, and its cells lie a median 103 um from a
cluster, 90% within 174 um, the worst 357 um, 3.3% beyond 200 um (release
1.4's grid: 5.5% beyond 200 um). In run r46a, with the first form of these
rules, placed setup with the clusters was within 0.002 ns of the same
placement without them (-0.546 against -0.544 ns, one synthesis).

Gates and ties are kept from repair. The flip-flops are not, since a kept
flip-flop stops the clock tree builder, and repair has no reason to touch
them. Their clock, D and reset pins sit on the ties, so no clock tree
reaches them, and scan stitching takes only scan flops, so they stay out
of the chains. A flip-flop put to use takes its clock from the nearest
core_clk leaf and its reset from the tie-high or a reset net, and stays
out of the chains: the scan check fails any plain flop that drives a net
and is neither a tx pad register nor a chain head, so a change that uses
one must list it as an unscanned register. The stage writes the plan
(``spares.tsv``), and ``make check-spares`` holds the final layout to it.
The check fails when a planned spare is missing, moved or not fixed, when
a free spare's input leaves its tie or its output drives a net, and when
the plan lacks a grid point, channel mouth, pad half or site of the
settings. It counts the spares by class in ``build/reports``. Two bad
inputs (``tests/cases/spares_*.def.sed``) remove a spare and join a
spare's output to a net, and each must fail it.

The clusters, as run r50 placed them (die coordinates of each row span's
lower left corner):

.. include:: spares.inc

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
     - density, run r29
     - density, run r41
     - density, run r43, with spares
     - density, run r47
     - density, run r50
   * - west
     - rx pad registers, input FIFO, deinterleaver, syndrome array
     - 53.3%
     - 46.5%
     - 47.0%
     - 47.7%
     - 47.5%
     - 47.9%
   * - north
     - solver
     - 54.8%
     - 44.8%
     - 49.0%
     - 46.9%
     - 46.2%
     - 48.0%
   * - east
     - search, correction, output FIFO, tx pad registers
     - 54.3%
     - 47.4%
     - 46.6%
     - 47.6%
     - 47.6%
     - 46.9%
   * - south
     - SPI port and registers
     - 54.3%
     - 46.9%
     - 43.4%
     - 43.0%
     - 49.2%
     - 48.0%

Run r04 had the first outline, runs r24 to r47 the outline at RTL freeze.

Power grid
----------

Core supply enters only at the two VDD and two VSS pads on each of the
north and south sides. A core ring of two 10 um rings, VSS inside VDD, 4.5
um outside the core, joins them, each pad with its own 10 um wire. The
ring's west and east sides are on TopMetal1, 2.0 um apart, and its north
and south sides on TopMetal2, 5.0 um apart: the kit's recommended rule
TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of
more than 50.0 um, and TopMetal1 has no such rule. The VDD feed wires on
TopMetal2 keep 5.0 um from every other supply shape; the pads' own
TopMetal2 ends 53 to 54 um short of the outer ring. ``make check-tm2-space``
measures the rule on the final GDS, since the kit's deck, which sign-off
runs, does not mark two wide lines side by side
(``runs/r54_ring_space.rst``). TopMetal1 straps run north to
south and carry the current to the middle of the die, and TopMetal2 straps
run east to west to spread it. Metal1 rails follow the rows. Over each
SRAM, Metal5 straps cross its Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
and join TopMetal1.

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
  clock pins get their own branch, planned 1.3 ns ahead of the mean
  register arrival at the slow corner, which widens the read paths and
  covers the SRAMs' input hold. The delay that sets the lead never leaves
  it more than 0.03 ns short, and may end one coarse cell long (run r46h:
  1.358 ns at slow, 0.584 ns at fast).
- The SRAM inputs' hold budget at the fast corner, where it binds, before
  repair (terms from run r45's trace, lead from run r46h):

  .. list-table::
     :header-rows: 1

     * - term
       - ns
     * - lead of the SRAM clock over the registers' mean
       - +0.584
     * - write station's clock to output
       - +0.15 to +0.17
     * - wire into the pin
       - +0.001 to +0.005
     * - SRAM hold time, address and data, as timed
       - -0.29 to -0.31
     * - hold uncertainty
       - -0.05
     * - repair's SRAM margin
       - -0.10

  The worst pin read +0.17 ns at fast after the tree stage in run r46h
  (a station's own clock arrives up to 0.2 ns off the registers' mean), so
  0.07 ns lies beyond the repair's margin, against -0.07 ns at the 1.0 ns
  lead of run r46b, whose two worst pins took buffers. At the slow corner
  the same pins read +0.66 ns (SRAM hold 0.85 to 0.91 ns in the Liberty).
  The write and address paths keep at least 3.6 ns of setup slack at slow
  (run r45), so the lead's extra 0.3 ns costs them nothing, and the SRAM
  read paths gain it. The lead at fast is 0.43 of the lead at slow.
- rx_clk enters at the west centre. Its tree is built in four branches by
  unit: the rx pad registers along the west pads, the rest of the west
  side (input FIFO write side), the east side (output FIFO read side), and
  the tx pad registers. The trunk to the east crosses the column at
  channel 1, and a trunk delay keeps the port registers within 0.5 ns of
  the clock's mean arrival (run r08).
- The tx branch is built by hand (``flow/cts.tcl``). An sg13g2_buf_16 at
  the east end of channel 1 drives a second sg13g2_buf_16 at the east core
  edge level with the tx_clk pad, whose output is a spine along the east
  pads. The spine feeds four sg13g2_buf_8 leaves, two for the ten
  registers north of the tx_clk pad and two for the nine south of it, each
  beside the middle of its group of at most five, and one more
  sg13g2_buf_8 that drives the tx_clk pad. tx_clk thus leaves at the
  spine, with one buf_8 and its wire below the tap on either side. This is
  the only tx_clk path of the layout. The feasibility model of
  ``timing.rst`` took tx_clk through a leaf buffer and a buf_8 instead.
  The fanout limit of 8 rules out a single leaf for all 19 registers.
- spi_sclk gets its own tree from the south.
- In shift mode ``rsd_clock_mux`` cells put core_clk on the rx_clk and
  spi_sclk roots. Clock gates (sg13g2_slgcp_1 behind ``rsd_clock_gate``)
  take scan_en as their test enable.
- The rx_clk tree is the deepest, since its trunk carries the port
  registers' delay, so in shift mode its flops would capture about 0.8 ns
  after the core_clk flops at the slow corner. Delay cells after the test
  head's branch hold back the core_clk registers and the SRAM branch
  together until they meet the later of the rx_clk and spi_sclk trees, and
  the earlier mux's core_clk input is delayed until its flops meet them too
  (run r30: 3.104, 3.112 and 3.176 ns at slow, 1.391, 1.459 and 1.428 ns at
  fast, at the tree stage). In functional mode this only moves core_clk's
  insertion delay as a whole.

Scan
----

Every flip-flop but the 19 tx pad registers is swapped for its scan twin
after the floorplan (8,996 in the first layout of this structure), and
eight chains are stitched by location after the first global placement,
1,124 or 1,125 scan flip-flops each. Chain i starts at the core side of
the rx_data[i] pad and ends at the scan-out input of the tx_data[i] test
mux, whose pad register is one more stage. Chain i takes the i-th band of
the flip-flops from the south, walks the band's flip-flops clock root by
root (those clocked from rx_clk, then spi_sclk, then core_clk), so that it
crosses between roots at most twice and always from a tree that arrives
later in shift mode into the core_clk tree (run r33), and never ends on
the first stage of a synchronizer.

Each chain is headed by a falling-edge flip-flop (sg13g2_dfrbpq_1, reset
tied off) that the stitching adds 12 um inside the rx_data[i] pad
register, clocked through one inverter on the rx_clk root. The scan input
is thus captured half a cycle after the edge that the tester launches
it from, so shift hold at the scan inputs does not depend on the tree's
insertion delay (run r27 lost 0.757 ns there without it). In functional
mode the head flip-flops feed only SCD pins and are cut from rx_data in
``constraints/func.sdc``. scan_en is buffered to a fanout of 8. The chain
order, with the role of each row (head, scan, pad), is written to
``scan_chains.tsv`` in the flow's build folder, which the scan shift check
reads.

Bus plan
--------

The table lists every bus whose routed span is over 500 um in the release
1.7 layout (run r50, the clean rebuild of commit a9ec8fd), with the slacks
from the sign-off SPEFs that ``make signoff`` wrote in that run.
``scripts/bus_plan.tcl`` finds each bus by the names of its registers,
follows it through the logic between them, and reads the placed pins, the
routed wires and the timing. ``make bus-plan`` runs it once at the slow
corner and once at the fast, on the SPEFs of the sign-off run, and writes
``build/reports/bus_plan.txt``. It refuses a sign-off run whose report does
not name the same DEF with the same digest.

The span is the half perimeter of the box round every pin on the bus. The
route gives the boxes of the source and the sink as placed, in um, and the
bus's wire within the SRAM column's x range (x 699 to 1,116 in run r50) by
where it runs: north or south of the column, in channel 0 (y 1,453 to
1,535), channel 1 (y 1,105 to 1,187) or channel 2 (y 758 to 839), or in the
SRAM rows. In the SRAM rows only Metal5 crosses over a macro. The lower
layers there are the pins' own access and the gaps between SRAMs placed
back to back. The layers are the shares of routed wire length on the bus's
nets. Repeaters are the buffers and inverters that the layout put on the
bus, of which the hold buffers are counted apart.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - layers
     - stations
     - repeaters
     - worst setup slack slow (ns)
     - worst hold slack fast (ns)
   * - rx input
     - 18
     - west pads (x 314, y 375 to 2,223) to the input FIFO at x 1,131 to
       1,294, y 644 to 906, east of the column. Span 2,855 um, longest net
       1,373 um. In the column: channels 0, 1 and 2 with 417, 306 and 419
       um, 3,863 um north, 1,268 um south, 2,649 um on Metal5 over the
       SRAMs
     - Metal3 31%, Metal4 31%, Metal5 24%, Metal2 13%, Metal1 2%
     - pad registers (18) beside the pads at x 360
     - 135, of which 36 hold
     - 4.085 (est.)
     - 0.422 (est.)
   * - write bus
     - 42 (32 data, 8 address, 2 control)
     - deinterleaver at x 1,126 to 1,171, y 777 to 1,344, to the six SRAMs.
       Span 1,398 um, longest net 1,128 um. In the column: channels 0, 1
       and 2 with 11,496, 13,032 and 14,651 um, 388 um north, 2,555 um in
       the SRAM rows (2,502 um of it on Metal5)
     - Metal4 28%, Metal3 26%, Metal2 25%, Metal5 17%, Metal1 4%
     - write stations (162 flops) along the channels, x 702 to 1,113
     - 58, no hold
     - 2.515 (est.)
     - 0.237 (est.)
   * - read bus
     - 3 x 64 to 64
     - SRAM outputs to the correction at x 1,232 to 1,462, y 762 to 1,136.
       Span 1,565 um, longest net 756 um. In the column: channels 0, 1 and
       2 with 11,893, 15,549 and 9,682 um, 11,014 um in the SRAM rows
       (9,705 um of it on Metal5)
     - Metal4 32%, Metal3 30%, Metal2 20%, Metal5 16%, Metal1 2%
     - capture flops (192) in the channels, merge station (64) at x 1,144
       to 1,231, y 1,011 to 1,147
     - 11, no hold
     - 2.447 (est.)
     - 0.277 (est.)
   * - syndrome handoff
     - 1,024
     - syndrome array at x 357 to 961, y 1,506 to 2,236, to the solver at
       x 358 to 980, y 1,231 to 2,239. Span 1,632 um, longest net 598 um.
       North of the column, but for 32 um in the SRAM rows
     - Metal2 37%, Metal3 32%, Metal4 26%, Metal1 3%, Metal5 2%
     - none (one-cycle copy)
     - 17, no hold
     - 4.039 (est.)
     - 0.163 (est.)
   * - error-value path
     - 72 (64 data, 5 index, 3 flags)
     - solver handoff registers at x 423 to 1,187, y 584 to 1,866, to the
       search at x 952 to 1,562, y 1,151 to 2,224. Span 2,780 um, longest
       net 909 um. In the column: 36,098 um north, 6,738 um in channel 0,
       3,333 um on Metal5 over the SRAMs
     - Metal3 37%, Metal4 31%, Metal2 18%, Metal5 14%, Metal1 1%
     - none
     - 265, no hold
     - 2.655 (est.)
     - 0.240 (est.)
   * - tx output
     - 19 (tx_clk apart)
     - output FIFO at x 1,299 to 1,578, y 702 to 1,143, to the east pads
       (x 1,617, y 375 to 2,223). Span 2,179 um, longest net 1,307 um.
       East of the column, but for 211 um south of it and 437 um in the
       SRAM rows (417 um of it on Metal5)
     - Metal2 36%, Metal3 30%, Metal4 29%, Metal1 2%, Metal5 2%
     - column register (49) at x 1,421 to 1,543, pad registers (19) beside
       the pads at x 1,564
     - 194, no hold
     - 0.170 (est.)
     - 0.099 (est.)
   * - rx_clk trunk
     - clock
     - rx_clk pad (x 314, y 1,255) to the east branch root at x 1,514, y
       856. Span 1,599 um, longest net 670 um. Crosses the column in
       channel 1 (417 um)
     - Metal5 64%, Metal4 24%, Metal3 11%, Metal2 1%
     - none
     - 7, no hold
     - 3.143 (est.), registers on the east branch
     - 0.176 (est.), registers on the east branch
   * - status
     - 57
     - unit registers at x 1,180 to 1,459, y 425 to 1,166, to the register
       file at x 1,207 to 1,502, y 357 to 686. Span 1,133 um, longest net
       523 um. East of the column
     - Metal2 36%, Metal3 33%, Metal4 25%, Metal1 6%
     - none
     - 23, no hold
     - 0.880 (est.)
     - 0.221 (est.)
   * - register port
     - 19
     - SPI port at x 1,367 to 1,457, y 614 to 679, to the register file
       at x 1,309 to 1,466, y 391 to 674. Span 523 um, longest net 203 um.
       East of the column
     - Metal3 58%, Metal2 30%, Metal4 8%, Metal1 4%
     - none
     - 25, no hold
     - 3.421 (est.)
     - cut (spi_sclk to core_clk)
   * - transfer bus
     - 21
     - deinterleaver at x 976 to 1,179, y 928 to 1,768, to the syndrome
       array at x 359 to 1,128, y 958 to 2,236. Span 2,128 um, longest net
       950 um. In the column: 56,086 um north, 939 um in channel 1, 2,938
       um in the SRAM rows (2,121 um of it on Metal5)
     - Metal3 51%, Metal2 22%, Metal4 17%, Metal5 7%, Metal1 2%
     - none
     - 368, no hold
     - 0.861 (est.)
     - 0.229 (est.)
   * - read request
     - 9
     - correction at x 1,126 to 1,204, y 1,178 to 1,234, to the read
       stations at x 895 to 1,168, y 785 to 1,518. Span 1,045 um, longest
       net 627 um. In the column: channels 0, 1 and 2 with 3,592, 2,609
       and 3,176 um
     - Metal3 44%, Metal4 24%, Metal2 17%, Metal5 9%, Metal1 5%
     - none
     - 8, no hold
     - 3.991 (est.)
     - 0.332 (est.)
   * - error values
     - 67
     - search at x 1,168 to 1,436, y 1,019 to 1,211, to the correction at
       x 1,134 to 1,491, y 762 to 1,234. Span 832 um, longest net 285 um.
       In the column: 418 um on Metal5 over the SRAMs, 452 um in channel 1
     - Metal3 34%, Metal2 33%, Metal4 24%, Metal5 5%, Metal1 3%
     - none
     - 14, no hold
     - 2.643 (est.)
     - 0.299 (est.)
   * - output FIFO write
     - 67
     - correction at x 1,233 to 1,476, y 762 to 1,143, to the output FIFO
       at x 1,286 to 1,564, y 697 to 1,181. Span 815 um, longest net 510 um.
       East of the column
     - Metal3 46%, Metal2 29%, Metal4 20%, Metal1 4%, Metal5 1%
     - none
     - 270, no hold
     - 1.583 (est.)
     - 0.236 (est.)

Every slack is an estimate. The kit's extraction rules for the router's
extractor hold one typical corner, and the sign-off of run r50 wrote the
slow and fast SPEFs from that one extraction, with the capacitance scaled
by 1.12 and 0.88 and the resistance unscaled, its vias at the technology
LEF's resistance. The back end's own extraction takes the same via
resistance since run r30f (``runs/r30_shift_skew.rst``). The SRAM's fast view is characterized at
-55 C and stands in for the -40 C corner. The bond pad view is the same at
every corner, but it has no arcs and no load. Widths, routes, layers,
stations and repeaters come from the DEF and are not estimates.

The register read bus (register file to SPI port) spans 374 um in run r50
and is left out. It carries no repeater and no hold buffer. Shift mode is
not timed here.

Notes on the buses as built in run r50:

- The input FIFO was placed east of the column, about 820 um east of the
  pads, where the plan had it in the west band. The rx input therefore
  runs more than half the core's width, 24% of it on Metal5. Its 36 hold
  buffers (18 runs, one per pad register) are what functional mode needs
  against the rx_clk insertion delay (``runs/r28_hold_repair.rst``). On
  sign-off's SPEF of run r34 the sampled pad paths would miss hold at the
  slow corner by 1.37 to 1.50 ns without them, and the back end's own
  extraction reads them within 0.015 ns of that (``runs/r34_release.rst``).
- The write stations spread along each channel instead of standing at its
  west mouth. Each buffer's 54 station flops run the whole length of its
  channel. The write bus has no hold buffer, because the lead of the SRAM
  clock branch covers the SRAM inputs' hold (Clock trees).
- The merge station stands east of the column between channels 1 and 2 as
  planned, though nearer channel 1's east mouth, and the read bus has 11
  repeaters.
- The rx_clk trunk crosses the column in channel 1 as planned, but mostly
  on Metal5, not on Metal3.
- The tx output meets its setup at slow (+0.170 ns, tx_data[8]) and its
  hold at fast (+0.099 ns, tx_data[11]) at sign-off of run r50, and the
  other two checks with ample margin, +2.194 ns of hold at slow
  (tx_data[2]) and +2.781 ns of setup at fast (tx_data[0]). Most of its
  194 repeaters are the delay chains and buf_8 pad drivers behind the pad
  registers. Its hold buffers went with the shift-mode cut of run r28.
- The register port's hold is cut by the constraints, since the SPI
  registers cross from spi_sclk to core_clk behind a synchronized toggle.
- The scan inputs on rx_data[7:0] run from the west pads to the chain
  heads beside the rx pad registers. They are not a functional bus and are
  not in the table.

Latency allowance
-----------------

Every group leaves exactly D = 2,056 rx_clk cycles after its rx_sog, two
group times of 1,020 cycles and an allowance L = 16 (specification, Group
schedule). The stations on the buses above spend interface cycles outside
the two group times as the ledger below shows. The write bus, the
syndrome handoff and the error-value path work inside a group time and
spend none of it.

.. list-table::
   :header-rows: 1

   * - stations
     - buses
     - rx cycles
   * - rx pad registers, input FIFO write, two-stage synchronizer, read
     - rx input
     - 5
   * - column count, syndrome update, snapshot (3 core cycles)
     - transfer bus
     - 2
   * - set swap, first column's search, read stations, capture flops and
       merge station (9 core cycles)
     - read request, read bus, error values
     - 7
   * - output FIFO write, synchronizer, read
     - output FIFO write, tx output
     - 5
   * - tx pad register (in the stage register's place) and the formatter's sampling edge
     - tx output
     - 1
   * - all stations
     -
     - 20

The stations are rounded up to whole rx cycles in this ledger. Counted
stage by stage (specification, Solve deadline), they take 15.68 of the
2,056 - 1,019 = 1,037 rx cycles between the last input transfer and the
first output transfer, so the solve may take S = 1,021.3 rx cycles
(T <= 1,399 core cycles). The solver must also be idle for the next
group's snapshot, 1,397 core cycles later, and that is the tighter bound.
We hold it to 1,370 core cycles. The bench's worst solve is 879 core
cycles at GF_MULTS 16 (``make bench-gf``, the model's worst case in
``test=workload``), 642 rx cycles, which leaves 379 rx cycles of the
solve's budget unused. Every bench run measures the latency at exactly
2,056 (``doc/latency.rst``).

The input FIFO is not in the west band beside the rx pads, because
placement puts it by its connections: north of the column in release 1.2
(run r36), south of it in release 1.3 (run r41, x 767 to 1,052, y 482 to
614) and east of it in release 1.7 (run r50, x 1,131 to 1,294, y 644 to
906). Its read side is an 8-entry mux of 19 bits into the
deinterleaver, while its write side takes the 18 rx pad registers only. By
our reckoning, not laid out, a FIFO moved to the west band would shorten
the rx input bus by some hundreds of um and lengthen the read path into
the deinterleaver by as much, in core_clk (7.3 ns) where the rx input has
rx_clk's 10 ns. The FIFO stays where placement puts it. The rx input's
hold buffers fell from 162 in run r23 to 64 in run r29, once shift mode no
longer asked for them (``runs/r26_hold_buffer_classes.rst`` and
``runs/r28_hold_repair.rst``), and to 22 in run r41. Run r50 has 36.
