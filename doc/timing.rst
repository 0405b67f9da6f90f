Dharan-RSD I/O timing
=====================

Dharan-RSD has four clocks at its pins: core_clk for the decoder, rx_clk for
the receive port, tx_clk (rx_clk forwarded to the formatter) and spi_sclk for
the register port. Every signal pin passes through a pad cell, so every port
budget below counts from the clock edge at the pin, and the pad delays and
the clock insertion inside the chip are part of the chip's share. The
constraints are in ``constraints/``: ``func.sdc`` and ``shift.sdc`` for the
two modes, ``common.sdc`` for what both share, and ``flow.sdc`` for the
layout. The chip is one flat level, so sign-off times the whole netlist with
its extracted parasitics at once, and no flat timing across partitions is
needed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - mode
     - notes
   * - core_clk
     - port core_clk
     - 7.299
     - func
     - 137 MHz
   * - core_clk
     - port core_clk
     - 40.0
     - shift
     - clocks every register through rsd_clock_mux
   * - rx_clk
     - port rx_clk
     - 10.0
     - func
     - duty cycle 45% to 55%
   * - tx_clk
     - port tx_clk, generated from rx_clk (shift: core_clk), divide by 1
     - 10.0
     - func
     - forwarded, delayed against the data in the layout
   * - spi_sclk
     - port spi_sclk
     - 50.0
     - func
     - runs only inside a frame

Every clock carries 0.25 ns of setup and 0.05 ns of hold uncertainty. Cells
and nets are derated by 5% early and late. The three clocks are asynchronous
to each other, and tx_clk is synchronous to rx_clk.

In func mode test_mode and scan_en are held low by case analysis. In shift
mode both are held high: core_clk then reaches the rx_clk and spi_sclk roots
through the clock muxes and leaves on the tx_clk pin, and rx_clk and
spi_sclk are stopped at the muxes.

Board
-----

Every output drives 8 pF (``set_load 8.0``, since the libraries count in
pF). Inputs are driven through their pads with edges of 0.2 to 0.8 ns, which
move the input pad delay by a few picoseconds only. The output pads drive
the board load above their Liberty capacitance limit of 2.1 pF but inside
their delay tables (up to 15 pF), so their outside pins are listed under
``[[timing.macro_pin]]``. The design rules are a fanout of 8 and a transition
of 1.0 ns, with the SRAM inputs' own 0.6 ns.

Port budgets
------------

Delays are at the pin, against the clock edge at the pin, in ns.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - clock
     - input min / max
     - output min / max
   * - rx_data[15:0], rx_valid, rx_sog
     - func
     - rx_clk
     - 1.0 / 4.5
     -
   * - tx_data[15:0], tx_valid, tx_sog, tx_uncorrectable
     - func
     - tx_clk
     -
     - -1.0 / 5.0
   * - spi_mosi
     - func
     - spi_sclk
     - 0 / 20.0
     -
   * - spi_miso
     - func
     - spi_sclk
     -
     - 0 / 20.0
   * - rst_n, spi_cs_n
     - both
     - none
     - bounded to 7.299 from the pin
     -
   * - irq
     - func
     - none
     -
     - bounded to 7.299 from its register
   * - rx_data[15:0], rx_valid, rx_sog, spi_mosi
     - shift
     - core_clk
     - 0 / 16.0
     -
   * - tx_data[15:0], tx_valid, tx_sog, tx_uncorrectable, spi_miso, irq
     - shift
     - core_clk
     -
     - 0 / 16.0

The shift budgets are 40% of the 40 ns period. The locked limits give them
for rx_data and tx_data. We hold the other ports to the same budget in
``signoff/rsd_chip.toml``, so that no port of the shift mode goes untimed.

Transmit window
---------------

The tx pad registers launch on the falling edge of rx_clk and the formatter
samples on the next rising edge of tx_clk. The data must change between 1.0
and 5.0 ns after that edge at the pins. Let A be the delay from the falling
edge at the tx registers to the data pin, P the tx_clk pad delay and F the
forwarding delay, from the tx registers' clock pin to the tx_clk pad input.
With the duty cycle d,

- setup: 10 d + A + 0.25 <= 10 + F + P - 5.0,
- hold: 10 d + A >= F + P + 1.0 + 0.05.

The SDC takes the duty cycle as 50% and adds its 0.5 ns either way to the
uncertainty of the falling-to-rising paths (0.75 ns setup, 0.55 ns hold), so
setup is checked at 55% and hold at 45%. Note that at 55% the launch comes
4.5 ns before the capturing edge, and at 45% 5.5 ns.

The figures below come from the timing of the first synthesized netlist with
ideal clocks (``func.sdc``, slow and fast Liberty), with P from the output
pad's table at 8 pF, and derates applied as the sign-off applies them (data
late and clock early for setup, the reverse for hold). They are estimates
until the clock tree is built.

.. list-table::
   :header-rows: 1

   * - corner
     - A max / min, through the scan mux (tx_data[7:0])
     - A max / min, direct
     - P (rising)
     - F at least (setup)
     - F at most (hold)
   * - slow
     - 4.83 / 4.07
     - 4.52 / 3.85
     - 3.96
     - 1.92
     - 2.99
   * - fast
     - 2.05 / 1.51
     - 1.92 / 1.41
     - 1.72
     - 1.23
     - 2.91

A forwarding delay built of buffers or delay cells is about 2.2 times longer
at the slow corner than at the fast one, so the fast setup check asks for
about 2.7 ns at the slow corner and the slow hold check allows 3.0 ns. We
aim F at 2.8 ns at the slow corner. A forwarding delay of 2 ns at the slow
corner meets the slow corner but misses setup at the fast one by about
0.3 ns. The scan mux on tx_data[7:0] skews the bus by 0.2 to 0.3 ns, which
is taken from this window.

SPI timing
----------

spi_miso is launched on the rising edge of spi_sclk at which the host
samples the previous bit, so it has a whole period, less the host's 20 ns,
to the next rising edge. From its register to the pin it takes 4.66 ns at
the slow corner (ideal-clock timing of the synthesized netlist). With about
1.5 ns of spi_sclk insertion this leaves about 23.5 ns of setup slack
against 29.75 ns required. spi_mosi is sampled on the rising edge with 30 ns
to spare.

spi_cs_n is asynchronous. It is seen in the core through a two-stage
synchronizer that arms the frame logic, and it resets the frame registers
while high. Its fall releases them at least 25 ns before the first rising
edge of spi_sclk. The SDC bounds both paths to 7.299 ns from the pin, which
leaves the recovery check of the frame registers more than 17 ns against the
first edge. It is not timed against spi_sclk as an input, because an input
delay of 20 ns against spi_sclk would count into its bound into the core.

Crossings
---------

Every path between core_clk, rx_clk and spi_sclk, and every path from rst_n
and spi_cs_n, is bounded to one core_clk period (7.299 ns) without clock
latency, and its hold check is cut.

.. list-table::
   :header-rows: 1

   * - from, to
     - what
     - scheme
   * - rx_clk to core_clk
     - input FIFO write pointer
     - Gray code, two-stage synchronizer
   * - rx_clk to core_clk
     - input FIFO entries
     - read behind the synchronized pointer
   * - core_clk to rx_clk
     - output FIFO write pointer
     - Gray code, two-stage synchronizer
   * - rx_clk to core_clk
     - output FIFO read pointer
     - Gray code, two-stage synchronizer
   * - core_clk to rx_clk
     - output FIFO entries
     - read behind the synchronized pointer
   * - core_clk to rx_clk
     - CONTROL.ENABLE, soft reset
     - two-stage synchronizers
   * - rx_clk to core_clk
     - underrun event
     - toggle, two-stage synchronizer
   * - spi_sclk to core_clk
     - write and read requests
     - toggles, two-stage synchronizers
   * - spi_sclk to core_clk
     - held address and write data
     - used after the request is synchronized
   * - core_clk to spi_sclk
     - held read word
     - copied after the 8th edge, loaded at the 16th, 400 ns later
   * - core_clk to spi_sclk
     - reset of the holding registers, frame arming
     - released while no spi_sclk edge acts on them
   * - rst_n
     - reset
     - asynchronous assertion, one synchronizer per domain
   * - spi_cs_n
     - frame reset and arming
     - asynchronous reset, and a two-stage synchronizer

The input FIFO's read pointer goes back to nothing, because the receive port
never stalls. The same crossings stand in ``signoff/rsd_chip.toml`` as
``[[crossing]]`` entries.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - case analysis test_mode = 0, scan_en = 0
     - func
     - the functional mode
   * - case analysis test_mode = 1, scan_en = 1
     - shift
     - the shift mode
   * - max delay 7.299 between core_clk and rx_clk, and between core_clk
       and spi_sclk, both ways, without clock latency, hold cut
     - func
     - asynchronous clocks; every such path ends on a synchronizer or on
       data held by a synchronized handshake
   * - max delay 7.299 from rst_n, hold cut
     - both
     - asynchronous reset, released through synchronizers
   * - max delay 7.299 from spi_cs_n, hold cut
     - both
     - asynchronous frame reset and arming input
   * - max delay 7.299 from core_clk to irq
     - func
     - level read by the host without a clock of ours
   * - uncertainty of 0.75 / 0.55 ns on the falling-to-rising paths of
       rx_clk and tx_clk
     - func
     - rx_clk duty cycle of 45% to 55%

The zero input delays on rst_n and spi_cs_n and the zero output delay on irq
only mark the pins where their bounds start or end. There is no false path
across a whole clock and no clock group. The SRAM clock branch, planned
1.0 ns ahead of the registers, is a target of the clock tree and no
exception.

Flow constraints
----------------

The layout reads ``flow.sdc``, which sources ``func.sdc`` and changes two
things. scan_en is released, with a zero input delay against core_clk and
its hold cut, so that the shift paths between flops are timed and repaired
for hold in functional mode. And until the clock tree is built the tx
outputs are cut, because the ideal tx_clk lacks its pad and forwarding delay
and the outputs would miss by about 7 ns. Sourced again after the tree, the
file times them. test_mode stays low in the flow, so a scan chain that
passes between clock roots is timed only by the shift mode at sign-off.

Macro views
-----------

The SRAM's fast Liberty is characterized at -55 C. The sign-off takes a kit
macro's Liberty by the corner's role, so the -40 C fast corner uses it.

Routed result of the transmit window
------------------------------------

The routed layout of run r08 (``runs/r08_rx_tree_tx_window.rst``) has every
tx register and test mux fixed beside its pad, so the outputs differ from
each other by 0.13 ns at the slow corner and 0.06 ns at the fast. The
window is still not met. Counting the 0.5 ns duty-cycle allowance and the
uncertainty, the outputs must change 1.55 to 4.25 ns after tx_clk at the
pins. Their early and late changes, with the 5% derates and the pads' rise
and fall delays into 8 pF, span about 2.3 ns at the slow corner and 1.4 ns
at the fast, and the forwarding delay shrinks by a factor of about 2.3 from
slow to fast. In a sweep of the delay chain the slow corner passes only up
to 7 delay cells and the fast corner needs 10. Pads of 30 mA moved the
slacks by 0.03 ns, because their delay into 8 pF is within 0.05 ns of the
16 mA pad's. Sign-off's figures on that layout were -0.525 ns of output hold
at the slow corner (tx_sog) and -0.204 ns of output setup at the fast
corner (tx_data[1]). On the RTL-freeze outline (run r24) they are -0.574 ns
of output hold at the slow corner (tx_data[6]) and -0.192 ns of output
setup at the fast corner (tx_data[15]), with 19 of the 21 tx outputs short
at each.

The window would close with an rx_clk duty cycle of 50% within 1.5%, or
with 0.5 ns less setup at the formatter (4.5 ns in place of 5.0 ns). Both
change the customer's interface and are not made here. The miss stands in
``signoff/pending``.

Open items
----------

- The transmit window above.
- The kit's Liberty gives the scan flops' SCD checks no scan-enable
  condition, so the timer keeps them in functional mode although scan_en is
  0. ``func.sdc`` cuts the eight paths from rx_data[7:0] to the chain heads'
  falling-edge flops in that mode, with the reason beside the command.
