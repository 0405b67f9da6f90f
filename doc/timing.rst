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
``[[timing.macro_pin]]``. The design rules are a fanout of 8 and the
libraries' transition limits, the SRAM inputs' 0.6 ns among them.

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
     - bounded to 7.299 from the pin (spi_cs_n: into core_clk)
     -
   * - spi_cs_n
     - func
     - spi_sclk
     - 0 / none (removal and hold only)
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
``signoff/rsd_chip.common.toml``. In shift mode tx_data[15:8], tx_valid, tx_sog
and tx_uncorrectable are held low by their test muxes ahead of the pad
registers, so their paths from the pad registers to the pins are timed
against the shift budget like those of tx_data[7:0].

Transmit window
---------------

The formatter samples tx_data[15:0], tx_valid, tx_sog and tx_uncorrectable
on the rising edge of tx_clk, which the chip forwards from rx_clk through
a pad of its own. Every output drives its sg13g2_IOPadOut16mA into the
board's 8 pF and must change between 1.0 and 5.0 ns after that edge at the
pins. Less the uncertainty, an output may change from 1.05 to 4.75 ns after
tx_clk. Where launch and capture come from opposite edges of rx_clk, the
duty cycle of 45% to 55% moves the launch by 0.5 ns either way, and the
window shrinks to 1.55 to 4.25 ns. The SDC carries that as 0.5 ns more
uncertainty on the falling-to-rising paths (0.75 ns setup, 0.55 ns hold).

In runs r08 to r36, r27 aside, the tx pad registers (sg13g2_sdfrbpq_1)
launched on the falling edge of rx_clk through an inverter at the head of
their branch, with a test mux between register and pad and tx_clk
delayed by a chain. That structure misses the window at any chain length
(table below, row (0)), and release 1.2 signed off with it at -0.309 ns
(output hold at slow) and -0.286 ns (output setup at fast).

The present structure is row (a)+(b) with the chain on each data path:

- The 19 tx pad registers (sg13g2_dfrbpq_1, out of the scan chains)
  launch on the rising edge of rx_clk, the edge that tx_clk forwards. The
  test muxes stand ahead of them.
- Each register drives a chain of delay cells and a buf_8 beside its pad,
  and nothing else lies between register and pad.
- The tx branch's buf_16 at the east end of channel 1 drives a buf_16 at
  the east core edge level with the tx_clk pad, whose output is a spine
  along the east pads. The spine drives four buf_8 leaves of at most five
  registers each and one more buf_8 that drives the tx_clk pad
  (``flow/cts.tcl``, ``floorplan.rst``). The spine is the tap, and below it
  there is one buf_8 and its wire on each side.
- The clock-tree stage sizes each chain on placement estimates. The
  routed stage ``5_4_tx`` (``flow/tx_chains.tcl``) then times the tx
  outputs as sign-off does, one corner per session with the port nets
  unwired, and moves each chain towards the middle of its range by adding,
  removing or changing delay cells (dlygate4sd3_1, dlygate4sd2_1,
  dlygate4sd1_1, buf_1), routing only what changed. The chain cells and
  their nets are kept from every repair.

For one output, adding delay d (slow corner) to its chain costs about
1.05 d of setup slack at the slow corner and gains about 1.05 d / r of
hold slack at the fast corner, where r, about 2.6, is the chain cells'
slow-to-fast ratio with the derates. The range of chain delay that meets
both checks therefore has the width

   W = S + r H

with S the output setup slack at slow and H the output hold slack at fast,
whatever the chain's length. W is the figure of merit of an output: a
negative W means that no chain meets both checks. Both checks have a
target of +0.07 ns, so the stage aims each chain at the centre of the
range that keeps that target on both, where S - 0.07 = r (H - 0.07). At
W near 0.48 ns that is S near 0.18 ns and H near 0.11 ns.

Terms
~~~~~

The change of an output after tx_clk at the pins is the sum of these terms,
each the data side's delay less the clock side's:

- the launch edge, 5.0 ns where the falling edge launches and the rising
  edge captures;
- the common rx_clk path up to the tap where tx_clk leaves the tree. It
  cancels for edges of one sense, where the timer credits it back as clock
  reconvergence. For the falling launch it does not, because the rx_clk
  pad's falling delay depends on the board's edge (0.15 to 0.6 ns);
- the register branch after the tap against the tx_clk branch, its chain
  and its driver;
- the register's clock to output, rising or falling;
- the cells between register and pad: the test mux today, a chain or a pad
  driver in the candidates;
- the two pads. Into 8 pF the pad falls 0.19 ns (slow) and 0.32 ns (fast)
  sooner than it rises, so a falling output sets the earliest change. At
  the slow corner its rising delay grows by about 0.4 ns per ns of input
  slew, and the mux2_1's edge into the pad's 37 fF costs 0.13 ns (slow)
  and 0.05 ns (fast);
- the 5% derates. The two pads alone take 0.38 to 0.40 ns of them at the
  slow corner and 0.15 to 0.17 ns at the fast, whatever the structure;
- the duty cycle where the edges differ, and the uncertainty.

Candidates
~~~~~~~~~~

- \(0) today's structure, with the chain on tx_clk swept from 4 to 12
  dlygate4sd3_1.
- \(b) the falling launch kept, and the output spread cut at its sources. No
  mux sits between register and pad (the scan-out selection moves ahead of
  the pad registers), every pad is driven by a buf_8 beside its register,
  and tx_clk leaves its chain through the same buf_8 and pad.
- \(a) launch and capture on edges of one sense, so that the duty cycle and
  the half period drop out, with the offset built on the data side: a
  rising launch and a chain on the tx registers' clock branch, a rising
  launch and a chain on each data path ahead of its mux, or the falling
  launch kept with tx_clk taken after the registers' inverter (a generated
  clock with ``-invert``) and the chain on the branch below it.
- \(a)+(b) a rising launch, no mux and buf_8 pad drivers, with the chain on
  the register branch (tx_clk from the tap through a buf_8) or on each data
  path between register and buf_8. In the model's netlist tx_clk leaves at
  the buffer that feeds the tx registers' leaves and passes a leaf buffer
  and a buf_8 to its pad. A variant of the
  first has a sdfrbpq_2 driving its pad and a buf_2 on tx_clk.

The offset chains are dlygate4sd3_1, with a dlygate4sd1_1 to trim (marked
t). The Liberty gives them 2.32 to 2.38 times the delay at the slow corner
that they have at the fast.

``scripts/tx_window.tcl`` builds each candidate as a small netlist and
times it with OpenROAD's timer at the slow and the fast corner, from the
Liberty that sign-off reads (the flow's core library, and the pad library
that ``signoff/rsd_chip.common.toml`` adds to each corner). Each netlist has its
own copy of the rx_clk path from the pad to the tap, and its nets carry the
loads of r24's routed tx paths: tx_data[6]'s for the early output,
tx_data[1]'s for the late one. The constraints are those of ``func.sdc``
and ``common.sdc``. The script splits the pad terms with the pad's own
delay tables, checks that its terms add up to the timer's slack, and fails
if a library, cell or arc that it needs is missing. It runs as
``openroad -no_splash -exit scripts/tx_window.tcl``, writes its netlist to
``build/tx_window`` (or ``TX_WINDOW_DIR``) and, with ``TX_WINDOW_SIGNOFF``
naming sign-off's ``timing/func`` folder, compares (0) with sign-off's path
reports.

Results
~~~~~~~

Earliest (E) and latest (L) change after tx_clk at the pins, and the
margins against the window, in ns, from the slow and fast Liberty by
``scripts/tx_window.tcl``. Each candidate is shown at its best length of
those built.

.. list-table::
   :header-rows: 1

   * - candidate
     - chain
     - window
     - slow E / L
     - fast E / L
     - slow hold / setup
     - fast hold / setup
   * - \(0) today
     - 8 on tx_clk
     - 1.55-4.25
     - 0.955 / 3.144
     - 3.068 / 4.406
     - -0.595 / +1.106
     - +1.518 / -0.156
   * - \(0)
     - 7 on tx_clk
     - 1.55-4.25
     - 1.561 / 3.693
     - 3.328 / 4.641
     - +0.011 / +0.557
     - +1.778 / -0.391
   * - \(b)
     - 7 on tx_clk
     - 1.55-4.25
     - 1.638 / 3.490
     - 3.349 / 4.568
     - +0.088 / +0.760
     - +1.799 / -0.318
   * - \(a) register branch
     - 5
     - 1.05-4.75
     - 3.094 / 4.741
     - 1.093 / 1.994
     - +2.044 / +0.009
     - +0.043 / +2.756
   * - \(a) each data path
     - 5t
     - 1.05-4.75
     - 3.307 / 4.677
     - 1.142 / 1.973
     - +2.257 / +0.073
     - +0.092 / +2.777
   * - \(a) tx_clk after the inverter
     - 5
     - 1.05-4.75
     - 3.094 / 4.741
     - 1.093 / 1.994
     - +2.044 / +0.009
     - +0.043 / +2.756
   * - \(a)+(b) register branch
     - 5t
     - 1.05-4.75
     - 3.197 / 4.598
     - 1.124 / 1.945
     - +2.147 / +0.152
     - +0.074 / +2.805
   * - \(a)+(b) register branch, sdfrbpq_2
     - 5t
     - 1.05-4.75
     - 3.025 / 4.529
     - 1.061 / 1.921
     - +1.975 / +0.221
     - +0.011 / +2.829
   * - \(a)+(b) each data path
     - 6t
     - 1.05-4.75
     - 3.407 / 4.686
     - 1.190 / 1.984
     - +2.357 / +0.064
     - +0.140 / +2.766

Between the lengths built the margins are linear in the chain's delay. The
chain delays (at the slow corner, and at the fast by the cells' ratio) that
meet every check, and the best chain between them, from the same run. For
(0) the chain includes the dlygate4sd1_1 that follows it today.

.. list-table::
   :header-rows: 1

   * - candidate
     - chain that meets every check, slow (fast)
     - best chain, slow: worst margin
   * - \(0)
     - none: slow hold needs at most 4.26, fast setup at least 5.21
     - 4.53: -0.279
   * - \(b)
     - none: slow hold needs at most 4.15, fast setup at least 4.85
     - 4.35: -0.206
   * - \(a) register branch
     - 2.86-2.97 (1.23-1.28)
     - 2.93: +0.033
   * - \(a) each data path
     - 2.97-3.28 (1.25-1.38)
     - 3.19: +0.085
   * - \(a) tx_clk after the inverter
     - 2.86-2.97 (1.23-1.28)
     - 2.94: +0.033
   * - \(a)+(b) register branch
     - 2.96-3.30 (1.27-1.42)
     - 3.21: +0.096
   * - \(a)+(b) register branch, sdfrbpq_2
     - 3.13-3.37 (1.34-1.44)
     - 3.30: +0.071
   * - \(a)+(b) each data path
     - 3.46-3.87 (1.46-1.63)
     - 3.76: +0.119
   * - r40, laid out
     - every output, W 0.466 to 0.509
     - 6 to 9 cells, each within 0.033 of its middle

The last row is the present structure as laid out (Laid out below). Its
chains were set one output at a time on the routed layout, so it has a
width W per output in place of a single range of chain delay.

The range table counts chain delay as the mean of the chain's rising and
falling delays, and the terms table below gives the delay on the edge of
each check. At its built length of 6t the chain's mean is 3.816 ns at
slow, its falling (late) delay 3.919 ns, so the range row lies 0.10 ns
below what the terms' edges give (3.57 to 3.98 ns, best 3.87 ns). With
1.05 d of setup and 1.05 d / 2.6 of hold per ns of chain on the mean,
setup holds up to 3.816 + 0.064 / 1.05 = 3.877 ns and hold from
3.816 - 0.140 x 2.6 / 1.05 = 3.469 ns, the row's range. A rerun of
``scripts/tx_window.tcl`` (``ab_data_6t``: mean 3.816 ns, margins +0.064
and +0.140 ns) gave this row again, 3.46 to 3.87 ns with the best chain
at 3.76 ns and +0.119 ns.

The terms of the limiting checks of (0) and of the best candidate, in ns,
from the same run. The cells' delays are nominal, and the derates follow in
two rows of their own.

.. list-table::
   :header-rows: 1

   * - term
     - \(0) today, slow E
     - \(0) today, fast L
     - \(a)+(b) each data path, slow L
     - \(a)+(b) each data path, fast E
   * - launch edge
     - 5.000
     - 5.000
     -
     -
   * - common rx_clk path, less CRPR
     - 0.687
     - 0.636
     -
     -
   * - register branch after the tap
     - 0.565
     - 0.229
     - 0.147
     - 0.055
   * - register clock to output
     - 0.346
     - 0.164
     - 0.309
     - 0.127
   * - test mux
     - 0.356
     - 0.157
     -
     -
   * - offset chain on the data path
     -
     -
     - 3.919
     - 1.629
   * - pad driver
     -
     -
     - 0.142
     - 0.058
   * - pads, data edge against tx_clk rise
     - -0.192
     - 0.000
     - -0.190
     - -0.321
   * - pads, input slew
     - 0.008
     - 0.053
     - 0.000
     - -0.001
   * - tx_clk branch after the tap
     - -0.250
     - -0.103
     - -0.264
     - -0.107
   * - delay chain on tx_clk
     - -4.830
     - -2.067
     -
     -
   * - derates of the two pads
     - -0.383
     - +0.169
     - +0.382
     - -0.150
   * - derates elsewhere, net of CRPR
     - -0.352
     - +0.168
     - +0.239
     - -0.099
   * - change after tx_clk
     - 0.955
     - 4.406
     - 4.686
     - 1.190
   * - window limit
     - 1.550
     - 4.250
     - 4.750
     - 1.050
   * - margin
     - -0.595
     - -0.156
     - +0.064
     - +0.140

In (0) the limit is the chain on tx_clk. It stands in for a fixed half
period of 5.0 ns and shrinks 2.34 times from slow to fast, and the duty
cycle takes 1.0 ns of the 4.0 ns window besides. Slow hold allows at most
4.26 ns of chain and fast setup needs at least 5.21 ns, so no length meets
both: the best trimmed chain still misses by 0.28 ns. The common rx_clk
path moves E and L apart by another 0.26 ns (slow) and 0.31 ns (fast),
because the falling launch takes the rx_clk pad's falling delay. (b)
removes the mux and the slow edge into the pad, which cuts the spread
between E and L by about 0.3 ns at the slow corner and 0.1 ns at the fast,
and narrows the gap from 0.95 to 0.70 ns of chain. It still misses by
0.21 ns at best.

With edges of one sense the launch edge, the duty cycle and the common path
drop out, and the offset left to build is about 3 ns at the slow corner.
The window then has room for it, but little: the fast corner's earliest
change is set by the data pad's fall against tx_clk's rise (-0.32 ns) and
the derates, the slow corner's latest change by the derates (0.62 ns in
all), the mux and the slow edge into the pad. Those leave an offset range
of only 0.11 ns with the chain on the register branch, and 0.31 ns with it
on each data path, where the chain's falling delay, a few percent longer
than its rising one, makes up part of the pad's faster fall. Cutting the
mux and the slow edge widens the range to 0.34 and 0.41 ns. A sdfrbpq_2
that drives its pad directly has a slower edge and a longer clock to output
than the sdfrbpq_1 and buf_8, and gives 0.24 ns.

Sign-off also holds every port register within 0.5 ns of its clock's mean
arrival (port_skew, 0.169 ns in r24 at the slow corner). A chain of about
3 ns on the tx registers' clock branch would put them about 2.5 ns over
that limit, so of the candidates that meet the window only those with the
offset on each data path keep the tx registers at the clock's mean
arrival.

The table shows (a)+(b) with the offset on each data path best. The tx
registers launch on the rising edge, and each drives six dlygate4sd3_1, a
dlygate4sd1_1 and a buf_8 beside its pad, with no mux between register and
pad (19 chains of eight cells). In the model tx_clk passes a leaf buffer
and a buf_8 after the tap, where the layout has one buf_8 (see Laid out).
At that length the structure leaves +0.064 ns of slow setup and +0.140 ns
of fast hold (+2.357 ns slow hold, +2.766 ns fast setup). With the chain
trimmed to 3.76 ns at the slow corner (1.59 ns at the fast) both limiting
checks keep about 0.12 ns. The register-branch version of (a)+(b) comes
within 0.03 ns of it but fails the port-register rule. These are margins of
0.1 ns against a model that sits 0.02 to 0.03 ns from sign-off (see
below), and routing moved slow hold by 0.15 ns in r08, so the structure
closes the window on paper, and only narrowly. With the scan-out selection
ahead of the pad registers, each of tx_data[7:0] also shifts out through
its pad register, one stage after its chain's last flop, which the scan
shift check counts.

SPI timing
----------

spi_miso is launched on the rising edge of spi_sclk at which the host
samples the previous bit, so it has a whole period, less the host's 20 ns,
to the next rising edge. From its register to the pin it takes 4.66 ns at
the slow corner (ideal-clock timing of the synthesized netlist). With about
1.5 ns of spi_sclk insertion this leaves about 23.5 ns of setup slack
against 29.75 ns required. spi_mosi is sampled on the rising edge with 30 ns
to spare.

spi_cs_n is asynchronous to core_clk. It is seen in the core through a
two-stage synchronizer that arms the frame logic, and it resets the frame
registers while high. The SDC bounds its paths into core_clk to 7.299 ns
from the pin, as for rst_n, and cuts their hold. In functional mode it is
also timed against spi_sclk with an input delay of 0 ns, the early end of
the interface's 0 to 20 ns after a rising edge, which times two checks:

- Removal at the frame registers, whose reset spi_cs_n releases when it
  falls.
- Hold at the holding registers and request toggles. spi_cs_n may rise
  right after the 40th edge of a write (or the 8th of a read), and its
  clear of the frame registers then races that edge's capture of their
  values. The clear reaches the holding registers' D pins through the frame
  registers' clear-to-Q arcs, which the sign-off timing does not follow,
  so ``scripts/frame_clear.tcl`` (``make frame-clear``) reads this hold
  with those arcs enabled on the sign-off extraction, at both corners.

No late input delay is given against spi_sclk. Recovery at the frame
registers is held by the 7.299 ns bound from the pin, through the
core_clk to spi_sclk bound, which is tighter than the 30 ns that a late
delay of 20 ns would leave, and a late delay would add its 20 ns to the
bounded paths into core_clk.

Crossings
---------

Every path between core_clk, rx_clk and spi_sclk, every path from rst_n,
and every path from spi_cs_n into core_clk, is bounded to one core_clk
period (7.299 ns) without clock latency, and its hold check is cut. The
soft reset of the rx_clk domain is one of them: its core_clk register
drives the reset pins of the rx_clk reset synchronizer, so like rst_n it
asserts at once and is released through the two stages, and its removal is
cut while its recovery is bounded.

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
     - CONTROL.ENABLE
     - two-stage synchronizer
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
   * - core_clk to rx_clk
     - soft reset of the rx_clk domain
     - asynchronous assertion on the reset pins of the rx_clk reset
       synchronizer, released through its two stages
   * - spi_cs_n
     - frame reset and arming
     - asynchronous reset, and a two-stage synchronizer

The input FIFO's read pointer goes back to nothing, because the receive port
never stalls. The same crossings stand in ``signoff/rsd_chip.common.toml`` as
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
   * - max delay 7.299 from spi_cs_n to core_clk, hold cut
     - both
     - asynchronous arming input; its paths to the frame and holding
       registers are timed against spi_sclk (input delay 0 ns early)
   * - max delay 7.299 from core_clk to irq
     - func
     - level read by the host without a clock of ours
   * - uncertainty of 0.75 / 0.55 ns on the falling-to-rising paths of
       rx_clk (scan chain heads to the first scan flops' SCD pins)
     - func
     - rx_clk duty cycle of 45% to 55%
   * - false path from rx_data[7:0] to the falling edge of rx_clk
     - func
     - these inputs reach the chain heads, the only falling-edge flops,
       whose outputs go only to SCD pins that no flop reads with scan_en
       low; checked by the equivalence proof of the stitched netlist with
       scan_en at 0 and by the scan check, which fails a head whose output
       reaches anything but its chain's first SCD pin
   * - false path to the D pin of every scan flop
     - shift
     - with scan_en high each scan flop takes SCD, and the library's D
       checks carry no condition on SCE; checked by the shift bench
       (``tests/scan/tb_scan_shift.sv``), which shifts every chain of the
       routed netlist with scan_en high and compares every bit

The zero input delays on rst_n and spi_cs_n and the zero output delay on irq
only mark the pins where their bounds start or end. There is no false path
across a whole clock and no clock group. The false path to the chain heads
lies inside rx_clk in functional mode, and the false path to the scan flops'
D pins lies inside core_clk in shift mode; sign-off's exception check
leaves its truth to the project, and the shift bench is its check: a D pin
that some flop did read in shift mode would put a functional value into the
chain and fail the bit compare. The SRAM clock branch, planned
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

The back end from the clock tree on reads neither ``flow.sdc`` nor its
release of scan_en: it times and repairs four scenes, func and shift at the
slow and fast corners, from ``func.sdc`` and ``shift.sdc`` themselves
(``flow/corners.tcl``). Hold is repaired to a margin of 0.05 ns (0.1 ns at
the SRAM inputs), and ends that meet that margin get no further padding.

Macro views
-----------

The SRAM's fast Liberty is characterized at -55 C. The sign-off takes a kit
macro's Liberty by the corner's role, so the -40 C fast corner uses it.

Routed result of the transmit window
------------------------------------

The routed layout of run r08 (``runs/r08_rx_tree_tx_window.rst``) has every
tx register and test mux fixed beside its pad, so the outputs differ from
each other by 0.13 ns at the slow corner and 0.06 ns at the fast. In r08's
sweep of the chain on tx_clk (clock-tree database, placement parasitics)
the slow corner passed up to 7 dlygate4sd3_1 and the fast corner needed 10.
Pads of 30 mA moved the slacks by 0.03 ns, because their delay into 8 pF is
within 0.05 ns of the 16 mA pad's. Sign-off's figures on that layout were
-0.525 ns of output hold at the slow corner (tx_sog) and -0.204 ns of
output setup at the fast corner (tx_data[1]). On the RTL-freeze outline
(run r24) they are -0.574 ns of output hold at the slow corner (tx_data[6])
and -0.192 ns of output setup at the fast corner (tx_data[15]), with 19 of
21 endpoints short at each. The release 1.0 layout (run r29, on the hold
repair of ``runs/r28_hold_repair.rst``) gives -0.543 ns (tx_data[6]) and
-0.197 ns (tx_data[15]), again 19 of 21. The release 1.1 layout (run r31,
with the shift-mode tree delay and the back end's via resistance of
``runs/r30_shift_skew.rst``, and the same tx structure) gives -0.546 ns
(tx_sog) and -0.197 ns (tx_data[15]), 19 of 21. The layout of run r34
(commit ed11b5a, with the scan chains by clock root and the SRAM lead of
``runs/r33_scan_roots.rst``, and the same tx structure) gives -0.483 ns
(tx_data[6]) and -0.218 ns (tx_valid), 19 of 21. Its chain on tx_clk was
set at the clock tree stage, on placement estimates, where the two checks
read -0.31 and -0.33 ns, and sign-off read the hold row 0.27 ns worse than
the setup row. The release 1.2 layout (run r36, commit b7c5372) ends the
chain where hold leads setup by 0.30 ns at the tree stage, the shift
measured in runs r31 and r34 (``runs/r35_tx_chain_centre.rst``), one cell
shorter, and sign-off gives -0.309 ns (tx_data[6]) and -0.286 ns
(tx_valid), 19 of 21. The feasibility table's best trimmed chain for
structure (0) misses by 0.28 ns; the laid-out rows missed by 0.31 and
0.29 ns. Release 1.3 left structure (0) for the one laid out below.

``scripts/tx_window.tcl`` puts (0) with r24's loads within 0.03 ns of
sign-off's path reports of r24:

.. list-table::
   :header-rows: 1

   * - check, output
     - change after tx_clk, script / r24
     - margin, script / r24
   * - slow hold, tx_data[6]
     - 0.955 / 0.976
     - -0.595 / -0.574
   * - slow setup, tx_data[1]
     - 3.144 / 3.170
     - +1.106 / +1.080
   * - fast hold, tx_data[6]
     - 3.068 / 3.089
     - +1.518 / +1.540
   * - fast setup, tx_data[1]
     - 4.406 / 4.438
     - -0.156 / -0.188

The script's changes come 0.02 to 0.03 ns early at every check. Its nets
carry r24's capacitance but not the wire resistance of the routed clock
tree, which delays the tx registers' clock in r24. Its cells' delays along
the data path, the chain and both pads agree with r24's within 0.01 ns.
With the kit's own copy of the core library in ``libs.ref`` (revision
0.1.4, against the 0.1.3 that the flow and sign-off read) every margin of
the tables above is lower by 0.022 ns or less, and the best candidate's by
0.011 ns or less.

The best structure that kept the test muxes, a rising launch with delay
cells and the mux on each data path, buf_8 pad drivers and tx_clk from the
tx registers' shared buffer (family ``a_data_driver`` of the script), was
laid out in run r27 (commit 4d93ea5) and signed off at -0.145 ns output
setup at slow and -0.138 ns output hold at fast. Rebuilt and measured per
output in run r39, every output had a range of chain delay that meets both
checks (W from +0.280 to +0.474 ns, mean +0.450 ns, against 0.433 in the
model). The chains had stopped up to 0.27 ns past their middles, because
the clock-tree stage could not take delay back, and one output had a cell
too few after a buffer went onto its register's output.

Laid out
~~~~~~~~

The present structure was laid out in run r40 and timed by sign-off
(``--only parasitics,slack,electrical``). Every tx output meets both
checks, and W is 0.466 to 0.509 ns (mean 0.484 ns) with r = 2.6:

.. list-table::
   :header-rows: 1

   * - figure
     - model, (a)+(b) each data path
     - r27, rebuilt in r39
     - r40
   * - worst output setup, slow (ns)
     - +0.064
     - -0.145
     - +0.225 (tx_data[10])
   * - worst output hold, fast (ns)
     - +0.140
     - -0.138
     - +0.073 (tx_uncorrectable)
   * - smallest W (ns)
     - 0.428
     - 0.280
     - 0.466 (tx_data[5])
   * - chain cells per output
     - 6 and a trim
     - 4 to 7
     - 6 to 9

The model's W is its own S + r H, 0.064 + 2.6 x 0.140 = 0.428 ns. For r27
and r40 the W row is the smallest of the per-output figures, so it is not a
sum of the column. r27's setup and hold are from its own sign-off, before
the rebuild of r39, and r40's come from two other outputs.

The routed stage left every chain within 0.033 ns of its middle by the back
end's own timing. The back end read each tx output within 0.023 ns of
sign-off (72 of 76 figures within 0.02 ns, the rest 0.020 to 0.023 ns at
slow setup). The same session read sign-off's own extraction to within
0.0002 ns, so the residue lies in the two extractions of the same layout.
Those runs centred each chain where S = r H, with S near 0.25 ns and H
near 0.09 ns, which left hold a fifth of the range. In run r48b one output
that the rounds left 0.04 ns from that point read +0.069 ns of hold, so
the chains are now centred on the targets' margins as above.

Before release 1.3 the window was missed, and it would have closed only
with an rx_clk duty cycle of 50% within 1.5%, or with 0.5 ns less setup at
the formatter. Neither was needed.

Port slacks
-----------

The port slacks rest on the board of the Board section: 8 pF on every
output (``set_load`` in ``common.sdc``), input edges of 0.2 to 0.8 ns,
which ``common.sdc`` gives as ``set_input_transition`` of 0.15 and 0.6 ns
in the core library's thresholds, and the rx_clk duty cycle of 45% to 55%,
which ``func.sdc`` carries as 0.5 ns more uncertainty on the half-cycle
paths of rx_clk and tx_clk. The tables below are written by
``scripts/io_timing.py`` from the sign-off run that their first lines
name.

.. include:: io_timing.inc

Open items
----------

- The transmit window above.
- The kit's Liberty gives the scan flops' SCD checks no scan-enable
  condition, so the timer keeps them in functional mode although scan_en is
  0. ``func.sdc`` cuts the eight paths from rx_data[7:0] to the chain heads'
  falling-edge flops in that mode, with the reason beside the command. The
  other SCD paths of functional mode run from flop to flop within a chain
  and are timed and repaired as they stand. In shift mode the D checks are
  cut instead (Exceptions above).
