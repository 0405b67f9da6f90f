Dharan-RSD interface
====================

The chip sits between a tape read-channel device on its west edge and the
drive formatter on its east edge. Groups come in on the rx port and leave,
corrected, on the tx port at a fixed latency. A host reads counters and
sets the control register over SPI.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - clock
     - function
   * - rx_data[15:0]
     - in
     - west
     - rx_clk
     - transfer data; rx_data[7:0] carry scan_in[7:0] in test mode
   * - rx_valid
     - in
     - west
     - rx_clk
     - a transfer is present
   * - rx_sog
     - in
     - west
     - rx_clk
     - first transfer of a group
   * - rx_clk
     - in
     - west
     -
     - interface clock, period 10 ns or longer, may pause between any two
       rising edges
   * - scan_en
     - in
     - west
     -
     - scan shift enable, low in normal operation
   * - tx_data[15:0]
     - out
     - east
     - tx_clk
     - corrected transfer data; tx_data[7:0] carry scan_out[7:0] in test
       mode
   * - tx_valid
     - out
     - east
     - tx_clk
     - a transfer is present
   * - tx_sog
     - out
     - east
     - tx_clk
     - first transfer of a group
   * - tx_uncorrectable
     - out
     - east
     - tx_clk
     - high on every transfer of an uncorrectable group
   * - tx_clk
     - out
     - east
     -
     - rx_clk forwarded
   * - core_clk
     - in
     - north
     -
     - decoder clock, 137 MHz
   * - rst_n
     - in
     - north
     -
     - reset, asynchronous assertion, active low
   * - test_mode
     - in
     - north
     -
     - scan test mode, low in normal operation
   * - irq
     - out
     - north
     - core_clk
     - interrupt, active high, level
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - south
     - spi_sclk
     - SPI mode 0 slave
   * - spi_miso
     - out
     - south
     - spi_sclk
     - SPI data out

Every output drives a board load of 8 pF. The pad list with the ring order
is in ``floorplan.rst``.

Receive port
------------

A group is 1,020 transfers on consecutive rx_clk cycles with rx_valid high
throughout and rx_sog high on the first. rx_data[7:0] carry byte 2t and
rx_data[15:8] byte 2t+1 of transfer t. Groups may follow each other back to
back or with any idle gap. Transfers with rx_valid high outside a group are
ignored.

A group is dropped, and counted as a framing error, when rx_valid is low
before its 1,020th transfer, or when rx_sog comes with any of its transfers
2 to 1,020. In the second case the new rx_sog starts a new group. A dropped
group sends nothing, frees its slot timer in the cycle of the error, and
leaves its buffer to the next group.

While CONTROL.ENABLE is low, an rx_sog is ignored and is not a framing
error. A group already being received completes.

The port leaves every reset disabled, whatever ENABLE held before it. After
rst_n rises, an rx_sog sampled at the fourth rising edge of rx_clk or later
starts a group. One sampled at an earlier edge is ignored as with ENABLE
low, together with the transfers that follow it.

Transmit port
-------------

Every accepted group's tx_sog is sampled by the formatter exactly 2,056
rx_clk cycles after its rx_sog was sampled (the latency D). Its 1,020
transfers follow on consecutive tx_clk cycles with tx_valid high. Between
groups tx_valid, tx_sog and tx_uncorrectable are low and tx_data is zero.
A correctable group leaves corrected. An uncorrectable group leaves as it
was received, with tx_uncorrectable high on all its transfers.

The outputs change only after a rising edge of rx_clk, the edge that
tx_clk forwards, and the formatter samples them on the next rising edge of
tx_clk, within its window of 1.0 to 5.0 ns after tx_clk. The launch and
the capture use edges of one sense, so the rx_clk duty cycle (45% to 55%)
does not enter the window.

In test mode (test_mode = 1) tx_data[7:0] carry the scan chains' outputs
and tx_data[15:8], tx_valid, tx_sog and tx_uncorrectable are held low.
Both selections lie ahead of the tx pad registers, so an output takes its
test-mode value at the first rising edge of rx_clk (core_clk in shift
mode) after test_mode rises, and each scan output passes the pad register
as one stage beyond its chain.

If the output FIFO is empty when a transfer is due (only possible with
core_clk below its specified frequency), tx_valid, tx_sog and
tx_uncorrectable are low and tx_data is zero from that transfer to the end
of the group's slot, the group's remaining columns are discarded as they
arrive, and UNDERRUNS counts the group. Until the drain has caught up with
the slots, the groups that follow can underrun too.

SPI port
--------

Mode 0: spi_sclk idles low, the slave samples spi_mosi on the rising edge.
spi_miso changes just after the rising edge at which the host samples the
previous bit, and its first bit is driven when spi_cs_n falls. All fields
are sent MSB first.

.. list-table::
   :header-rows: 1

   * - bits (rising edges)
     - write frame
     - read frame
   * - 1 to 8
     - command: bit 7 = 0, bits 6:0 word address
     - command: bit 7 = 1, bits 6:0 word address
   * - 9 to 16
     - data bits 31 to 24
     - turnaround, spi_miso low
   * - 17 to 40
     - data bits 23 to 0
     - data bits 31 to 8 on spi_miso
   * - 41 to 48
     -
     - data bits 7 to 0 on spi_miso

spi_miso is low except in the data bits of a read frame. A write is
committed when its 32nd data bit has been sampled: the address and data are
captured on that edge in holding registers that only rst_n resets, so
spi_cs_n may rise at any time after that edge. A frame cut short by
spi_cs_n does nothing. Bits after the 40th of a write or the 48th of a read
are ignored. The 8th edge of a read frame requests the register, which the
core copies in one cycle into a held read word. The shift register loads
that word at the 16th edge.

Timing at the pins: spi_mosi and spi_cs_n change at most 20 ns after a
rising edge of spi_sclk, spi_cs_n falls at least 25 ns before the first
rising edge, and stays high at least 50 ns between frames. spi_sclk may
run at 20 MHz or slower.

Registers
---------

Registers are 32 bits wide at word addresses 0x00 to 0x7F. Addresses not
listed read as zero, and writes to them or to read-only registers are
ignored. Bits not listed read as zero, and writes to them are ignored. A
write reaches its register through the request toggle and its two-stage
synchronizer, at the fourth or fifth core_clk edge after the 40th spi_sclk
edge of its frame.

Counters are 32 bits, wrap at 2^32, count from rst_n and are not cleared
by soft reset. GROUPS_CORRECTED, GROUPS_UNCORRECTABLE and GROUPS_FALLBACK
count when LAST_RESULT is written, at the end of the group's solve.
BYTES_CORRECTED counts the bytes of each column as the drain corrects it,
the discarded columns of an underrun group included.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x52534432
     - identification: 0x52534432 from release 1.5, 0x52534431 in
       releases up to 1.4
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 ENABLE: accept new groups. bit 1 SOFT_RESET: while 1, the
       decode pipeline is held in reset, and from release 1.5 INT_STATUS
       is held at zero
   * - 0x02
     - STATUS
     - RO
     - 0
     - bit 0 BUSY: a committed group has not finished its drain. bit 1
       RECEIVING: a group is being received. bit 2 LAST_FALLBACK and bit 3
       LAST_UNCORRECTABLE: of the last solved group
   * - 0x03
     - INT_STATUS
     - RW1C
     - 0
     - bit 0 GROUP_SENT: a drain finished. bit 1 UNCORRECTABLE: a group
       was solved as uncorrectable. bit 2 FRAMING: a framing error. bit 3
       UNDERRUN. bit 4 FALLBACK: a group was decoded by fallback
   * - 0x04
     - INT_ENABLE
     - RW
     - 0
     - one enable for each INT_STATUS bit
   * - 0x08
     - GROUPS_RECEIVED
     - RO
     - 0
     - groups received complete
   * - 0x09
     - GROUPS_SENT
     - RO
     - 0
     - groups whose drain finished
   * - 0x0A
     - GROUPS_CORRECTED
     - RO
     - 0
     - correctable groups with at least one error position
   * - 0x0B
     - GROUPS_UNCORRECTABLE
     - RO
     - 0
     - uncorrectable groups
   * - 0x0C
     - GROUPS_FALLBACK
     - RO
     - 0
     - groups decoded by fallback, uncorrectable ones included
   * - 0x0D
     - BYTES_CORRECTED
     - RO
     - 0
     - bytes changed by correction
   * - 0x0E
     - FRAMING_ERRORS
     - RO
     - 0
     - dropped groups
   * - 0x0F
     - UNDERRUNS
     - RO
     - 0
     - groups whose slot found the output FIFO empty
   * - 0x10
     - LAST_RESULT
     - RO
     - 0
     - per-interleave result of the last solved group, interleave l in
       bits 4l+3:4l: error positions 0 to 14, or 15 if uncorrectable
   * - 0x11
     - SOLVE_LAST
     - RO
     - 0
     - core cycles of the last solve
   * - 0x12
     - SOLVE_PEAK
     - RO
     - 0
     - longest solve since rst_n, in core cycles

irq is high while any bit is set in both INT_STATUS and INT_ENABLE. It is
registered, so it follows INT_STATUS and INT_ENABLE one core_clk cycle
later.

From release 1.5, INT_STATUS is held at zero while CONTROL.SOFT_RESET is 1.
INT_STATUS reads zero from the edge after the write that sets SOFT_RESET
reaches CONTROL, and irq is low from the edge after that, so both are low
within seven core_clk edges of the 40th spi_sclk edge.
Events in that time are lost, so nothing of the aborted pipeline shows in
INT_STATUS after soft reset ends, whether or not rx_clk runs while
SOFT_RESET is 1. The first event that can set a bit is one in the cycle
after the write that clears SOFT_RESET reaches CONTROL. In releases up to
1.4 INT_STATUS keeps its bits through a soft reset and takes the events
that arrive while it is held.

An event in the cycle in which the write that sets SOFT_RESET reaches
CONTROL sets its bit for one core_clk cycle, and irq follows it for one
cycle with INT_STATUS already zero. A host that takes irq on its edge
should clear INT_ENABLE before it sets SOFT_RESET.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a counter increments in the cycle that a read copies it
     - the read returns the value before or after the increment (the order
       is free), never a mix of the two
   * - an event sets an INT_STATUS bit in the cycle that a write clears it
     - the bit stays set
   * - two events of one counter in one cycle
     - both count (BYTES_CORRECTED adds up to 8 in a cycle; the others
       have at most one event a cycle)
   * - a fill write and a drain read of one SRAM in one cycle
     - the write is done and the read is not; the schedule never lets them
       meet, and the bench asserts it
   * - a slot claim and a slot drop in one rx_clk cycle
     - the drop is applied first, so the new group always finds a timer
   * - a soft reset meets an event or a write of ones to INT_STATUS
     - from release 1.5 the soft reset wins: while SOFT_RESET is 1 an
       event sets no bit and a clear has nothing to clear. An event in the
       cycle in which the write that sets SOFT_RESET reaches CONTROL sets
       its bit, which is cleared at the next core_clk edge
   * - a soft reset during an SPI frame
     - the frame completes; soft reset does not touch the SPI port or the
       registers, other than INT_STATUS from release 1.5
   * - spi_cs_n rises at the last edge of a write
     - the write is done, because the holding registers keep it
   * - CONTROL.ENABLE falls during a group
     - the group completes; later rx_sog are ignored
