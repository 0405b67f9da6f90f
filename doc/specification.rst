Dharan-RSD specification
========================

Dharan-RSD corrects burst errors in tape data. It receives groups of eight
byte-interleaved RS(255,239) codewords from the read channel on its west
edge, finds one error locator shared by all eight interleaves, corrects the
group and sends it to the drive formatter on its east edge at a fixed
latency. Media defects hit the same column of every interleave, so a shared
locator of degree up to 14 corrects bursts that eight independent decoders
(8 errors each) cannot. When the shared locator is not accepted, the chip
falls back to decoding each interleave on its own.

The chip is one flat level, ``rsd_chip``, built on IHP SG13G2 with six
256x32 single-port SRAMs in a 64-pad QFN. Everything inside the pad ring is
``rsd_core``. The register map and the pin-level behaviour are in
``interface.rst``. This document gives the design, the figures that
verification needs, and the floorplan and clocking.

Code and field
--------------

- The field is GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and
  alpha = 0x02 (Hybrid Coding Systems Study, equation 2.5.2).
- Each interleave is an RS(255,239) codeword with 16 parity bytes and the
  generator roots alpha^1 to alpha^16, so t = 8.
- A codeword's first byte is its highest-degree coefficient (study,
  section 2.3.3). Byte n of a codeword (n = 0..254) is the coefficient of
  x^(254-n).

Group format
------------

A group is 2,040 bytes. Byte k belongs to interleave k mod 8 and column
k div 8, so column j holds byte j of each of the eight codewords. The group
arrives as 1,020 transfers of 16 bits on consecutive rx_clk cycles. Transfer
t carries byte 2t on rx_data[7:0] and byte 2t+1 on rx_data[15:8]. Transfer t
therefore belongs to column t div 4 and carries interleaves 2q and 2q+1,
where q = t mod 4 is the quarter.

The output uses the same format on tx_data.

Decoding
--------

We follow the study's four steps (section 2.3.3): syndromes, locator,
search, error values. The locator step is the multi-sequence form of the
Berlekamp-Massey recursion, run once over all eight interleaves.

Syndromes
~~~~~~~~~

For interleave l and i = 0..15, S(l,i) = y_l(alpha^(i+1)), computed by
Horner's rule in arrival order (study, equation 2.3.4): the register starts
at zero and takes S <- S * alpha^(i+1) + y for each byte of the interleave,
first byte first.

Joint locator
~~~~~~~~~~~~~

The locator Lambda(x) = 1 + Lambda_1 x + ... + Lambda_14 x^14 has 15
coefficients. The recursion below finds the shortest linear feedback shift
register that generates all eight syndrome sequences at once. Its length is
L. For a sequence that has not yet changed the length, the auxiliary
polynomial is 1 with position -1 and length 0, as in the single-sequence
algorithm.

.. code-block:: text

   Lambda = 1, L = 0, overflow = 0
   aux(l) = (B = 1, m = -1, LB = 0) for l = 0..7
   for n = 0..15:
     for l = 0..7:
       if n < L: skip                       # no constraint yet at this position
       d = sum over i = 0..14 of Lambda_i * S(l, n-i)     # S(l, <0) = 0
       if d == 0: next
       (B, m, LB) = aux(l)
       s = n - m
       Lnew = max(L, LB + s)
       Lambda' = Lambda + d * x^s * B         # terms above x^14 set overflow
       if Lnew > L:
         aux(l) = (Lambda * d^-1, n, L)        # stored already scaled
         L = Lnew
       Lambda = Lambda'

The joint locator is accepted when overflow is clear, L is at most 14, and
Lambda has exactly L distinct roots among the 255 nonzero field elements
(the root count). L = 0 means that no interleave has an error.

A group whose errors lie in 8 columns or fewer is always corrected. Beyond
8 columns the root count is the only check, so errors that the interleaves
do not share can be accepted with a locator whose roots are other columns,
and the group then leaves miscorrected with tx_uncorrectable low, even when
no interleave holds more than 8 errors.

Fallback
~~~~~~~~

When the joint locator is not accepted, each interleave is decoded alone by
the same recursion with one sequence (the classic Berlekamp-Massey
algorithm). Interleave l is correctable when overflow is clear, its length
L(l) is at most 8, and its locator has exactly L(l) roots. The group is
uncorrectable when any interleave is uncorrectable.

Evaluators
~~~~~~~~~~

For each interleave, Omega_l(x) = S_l(x) Lambda_l(x) mod x^14, with
S_l(x) = sum of S(l,i) x^i and Lambda_l the joint locator or the
interleave's own. It has 14 coefficients, Omega_l,0 to Omega_l,13. For a
locator of degree 14 these are the coefficients that the study's equation
2.3.8 would cut at degree 7, which would miscorrect a burst of 9 to 14
columns without a flag.

Search and error values
~~~~~~~~~~~~~~~~~~~~~~~

Column j is the coefficient of x^(254-j), so its error locator is
X = alpha^(254-j), and the search evaluates at X^-1 = alpha^(j+1). Columns
are searched in drain order, j = 0 to 254 (the study's order, section
2.5.5.4, with n = N-1 first). For column j and interleave l, with
x = alpha^(j+1):

- root: Lambda_l(x) = 0;
- odd = sum over odd i of Lambda_l,i x^i (that is, x * Lambda_l'(x));
- num = sum over k = 0..13 of Omega_l,k x^(k+1) (that is, x * Omega_l(x));
- error value e = num * odd^-1 at a root, else 0, with 0^-1 taken as 0.

This is the study's v = A(alpha^-n) / sigma'(alpha^-n) (equations 2.3.6
and 2.3.7) with both terms multiplied by x. A correctable group leaves with
each byte XORed with its error value. An uncorrectable group leaves
exactly as it was received, with tx_uncorrectable high on every transfer.

Per-interleave result
~~~~~~~~~~~~~~~~~~~~~

For each group the solver reports, per interleave, the number of error
positions of its locator (0 to 14), or 15 when the interleave is
uncorrectable. In joint mode every interleave reports the joint L. The
figure counts positions, not nonzero error values.

Reference model
~~~~~~~~~~~~~~~

``model/rsd_model.py`` implements every step above bit for bit, and the
solver's cycle schedule below. It writes the bench's cases into
``tests/cases/``.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - input crossing and deinterleaver
     - ``rsd_rx``
     - rx_clk, core_clk
     - pad capture, framing, rx-to-core FIFO, column count, 32-bit write words
   * - syndrome array
     - ``rsd_syndrome``
     - core_clk
     - 128 syndromes, one transfer per cycle
   * - solver
     - ``rsd_solver``
     - core_clk
     - snapshot, joint recursion, root count, fallback, evaluators, handoff
   * - search
     - ``rsd_chien``
     - core_clk
     - two coefficient sets, per-column error values
   * - correction
     - ``rsd_correct``
     - core_clk
     - drain sequencer, XOR, output FIFO writes
   * - buffers
     - ``rsd_buffers``
     - core_clk
     - buffer roles, SRAM ports, read capture
   * - output crossing
     - ``rsd_tx``
     - core_clk, rx_clk
     - output FIFO, slot timers, tx pad registers, tx_clk forwarding
   * - register port
     - ``rsd_spi``, ``rsd_regs``
     - spi_sclk, core_clk
     - mode 0 slave, registers, counters, interrupt

Wrappers keep every kit cell and macro out of the units:

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit cell or macro
     - used for
   * - ``rsd_sram_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - the six buffer SRAMs
   * - ``rsd_clock_gate``
     - sg13g2_slgcp_1
     - clock gates, forced open by scan_en
   * - ``rsd_clock_mux``
     - sg13g2_mux2_1
     - core_clk onto the rx_clk and spi_sclk roots in shift mode
   * - ``rsd_test_mux``
     - sg13g2_mux2_1, kept
     - the 19 test muxes ahead of the tx pad registers, and the four reset
       bypasses that give rst_n straight to the flip-flops in test mode
   * - ``rsd_sync``
     - none (two flip-flops)
     - synchronizers
   * - ``rsd_pad_in``
     - sg13g2_IOPadIn
     - input pads
   * - ``rsd_pad_out``
     - sg13g2_IOPadOut16mA
     - output pads

The cells of the tx output chains, the tx_clk spine and the scan chain
heads are added by the layout and have no wrapper. They are named in Clocks
and modes.

Pipeline
~~~~~~~~

The syndrome array works on group g while the solver decodes group g-1 and
the search drains group g-2 (study, section 2.5.5).

1. ``rsd_rx`` captures each transfer at the pad, checks framing in the
   rx_clk domain and pushes the group's transfers through the input FIFO.
   In the core it counts columns and quarters, feeds each transfer to the
   syndrome array and writes one 32-bit word per half column into the fill
   buffer.
2. After the last transfer, the solver copies the 128 syndromes of
   ``rsd_syndrome`` into its own registers in one cycle (the snapshot) and
   starts.
3. ``rsd_solver`` decodes and writes the locator and evaluator
   coefficients into the idle coefficient set of ``rsd_chien``.
4. When the previous group's drain is done and a set is ready,
   ``rsd_correct`` swaps the sets and drains the group column by column:
   it reads both SRAMs of the column, XORs the error values and writes one
   64-bit column into the output FIFO.
5. ``rsd_tx`` keeps one slot timer for each group in flight, each loaded
   at the group's rx_sog. When a timer expires it sends the group's 1,020
   transfers from the output FIFO on consecutive cycles.

Unit contracts
~~~~~~~~~~~~~~

All signals are in the core_clk domain unless marked, active high, and
registered at the unit that drives them.

``rsd_rx`` to ``rsd_syndrome`` and ``rsd_buffers`` (one cycle per popped
transfer):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``xfer_valid``
     - 1
     - one transfer of an open group
   * - ``xfer_data``
     - 16
     - [7:0] interleave 2q, [15:8] interleave 2q+1
   * - ``xfer_quarter``
     - 2
     - q
   * - ``xfer_first_col``
     - 1
     - column 0 (the syndrome registers start from zero)
   * - ``xfer_last``
     - 1
     - transfer 1,019: the group is complete
   * - ``wr_en``, ``wr_half``, ``wr_addr``, ``wr_data``
     - 1, 1, 8, 32
     - write of SRAM A (half 0, quarters 0-1) or B (half 1, quarters 2-3)
       of the fill buffer at address = column. Bits 15:0 hold the earlier
       transfer. Asserted in the cycle of quarter 1 or 3.
   * - ``grp_start``
     - 1
     - with the first transfer of a group
   * - ``grp_commit``
     - 1
     - with the last transfer: the fill buffer becomes ready for drain
   * - ``grp_abort``
     - 1
     - framing error seen by the core: the open group is discarded

``rsd_syndrome`` to ``rsd_solver``: ``snap_valid`` (one-cycle pulse in the
cycle after the group's last update) and ``snap_syn[1023:0]``, the array's
registers, with S(l,i) at bits [8(16l+i)+7 : 8(16l+i)]. They are final only
in the snap_valid cycle, because the next group may update them in the
following cycle, so the solver copies all 1,024 bits into its own registers
in that cycle. This one-cycle copy is the snapshot. The solver is always
idle by then, because the longest solve is shorter than a group time.

``rsd_solver`` to ``rsd_chien`` (handoff), and results:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ho_valid``, ``ho_index``, ``ho_data``
     - 1, 5, 64
     - write word ho_index (0..27) of the idle set
   * - ``ho_last``, ``ho_uncorrectable``
     - 1, 1
     - with the last word: the idle set is ready; the group's flag
   * - ``set_free``
     - 1
     - from ``rsd_chien``: the idle set may be written
   * - ``res_valid``
     - 1
     - one-cycle pulse with ho_last
   * - ``res_counts``
     - 32
     - per-interleave result, interleave l in bits [4l+3:4l]
   * - ``res_fallback``, ``res_uncorrectable``
     - 1, 1
     - fallback used; group uncorrectable
   * - ``res_cycles``
     - 11
     - solve time T, as the Solver schedule section counts it

A coefficient set is 28 words of 64 bits. Word w (0..13) holds
Lambda_l,(w+1) of interleave l in bits [8l+7:8l]. Word 14+w holds
Omega_l,w. In joint mode the eight locators are equal. An uncorrectable
group's coefficients are don't-care.

``rsd_correct`` and ``rsd_chien``: ``ch_ready`` (a set is ready),
``ch_start`` (pulse: make the ready set active and load its coefficients),
``ch_step`` (pulse: search the next column, at most one in any five
cycles), and ``ch_err_valid`` with ``ch_err[63:0]`` (error values of the
column, interleave l in bits [8l+7:8l]) a fixed number of cycles after each
``ch_step``, in order. ``ch_uncorrectable`` is the active set's flag.

``rsd_correct`` and ``rsd_buffers``: ``rd_en`` and ``rd_addr`` request a
column of the drain buffer. ``rd_valid`` with ``rd_data[63:0]`` (SRAM B in
63:32, A in 31:0) follows exactly four cycles later. ``drain_done`` (pulse
after column 254) releases the drain buffer.

``rsd_correct`` and ``rsd_tx``: ``of_wr`` with ``of_data[65:0]`` (bit 65
first column of a group, bit 64 uncorrectable, 63:0 the corrected column),
and ``of_free`` (free entries of the output FIFO, counted conservatively).

rx_clk domain between ``rsd_rx`` and ``rsd_tx``: ``slot_claim`` (a group
starts: load a free slot timer) and ``slot_drop`` (the open group is
dropped: free its timer). When both come in one cycle, the drop is applied
first.

Buffers
~~~~~~~

Three group buffers rotate. Buffer k is ``u_buf[k]``, SRAM A holding
interleaves 0-3 of column j at address j and SRAM B interleaves 4-7, with
byte 8j+m in bits 8(m mod 4)+7 : 8(m mod 4). The fill index advances at
``grp_commit`` and the drain index at ``drain_done``. A dropped group
leaves its buffer to the next group. A write has priority over a read of
the same SRAM in the same cycle. The schedule never lets them meet, and the
bench asserts it.

Group schedule
--------------

Timing is counted in rx_clk cycles (interface cycles) from the rising edge
that samples a group's first transfer. A group time is 1,020 rx cycles,
which is 1,020 x 10 / 7.299 = 1,397 core cycles.

Latency
~~~~~~~

Every accepted group's tx_sog is sampled by the formatter exactly
D = 2,056 rx_clk cycles after its rx_sog was sampled, so L = 16. The first
output transfer is sampled at the rising edge of tx_clk that corresponds
to rx_clk edge D. The slot timer sets D alone (``TIMER_LOAD`` = 2,051 in
``rsd_tx``), and the bench measures D = 2,056 on every group of every run.

Solve deadline
~~~~~~~~~~~~~~

The last input transfer is sampled at rx_clk edge 1,019 and the first
output transfer at edge 2,056, so the path between them has
2,056 - 1,019 = 1,037 rx cycles. Every register stage on it is listed
below. The core_clk stages between the two crossings run back to back, and
the first of them comes at most one core_clk period after rx_clk edge
1,020.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - rx_clk edge
     - core_clk cycles
   * - rx pad registers
     - ``pad_data``, ``pad_valid``, ``rsd_rx``
     - 1,019
     -
   * - input FIFO write
     - entry and write pointer, ``rsd_async_fifo``
     - 1,020
     -
   * - write pointer synchronizer
     - ``u_write_pointer_sync``
     -
     - 2
   * - FIFO read
     - entry stage (``entry_valid``, ``entry_last``), ``rsd_rx``
     -
     - 1
   * - column count
     - column register (``xfer_*``, ``wr_*``), ``rsd_rx``
     -
     - 1
   * - syndrome update
     - quarter bank and ``snap_valid``, ``rsd_syndrome``
     -
     - 1
   * - solve and handoff
     - ``ho_last``, ``rsd_solver``
     -
     - T
   * - set swap
     - ``ch_ready``, ``rsd_chien``
     -
     - 1
   * - drain start
     - ``ch_start``, ``ch_step``, ``rsd_correct``
     -
     - 1
   * - first column's search and read
     - ``ch_err_valid``, ``rd_valid``
     -
     - 7
   * - corrected column
     - column register (``of_wr``, ``of_data``), ``rsd_correct``
     -
     - 1
   * - output FIFO write
     - entry and write pointer, ``rsd_async_fifo``
     -
     - 1
   * - write pointer synchronizer
     - ``u_write_pointer_sync``
     - 2,053 and 2,054
     -
   * - slot sequencer and tx pad registers
     - ``tx_sog``, ``tx_data``, ``rsd_tx``
     - 2,055
     -
   * - formatter sampling
     - tx_clk edge
     - 2,056
     -

The output FIFO's write pointer must therefore change before rx_clk edge
2,053. Between edges 1,020 and 2,053 (1,033 rx cycles, 10,330 ns) lie
5 + T + 11 core cycles, so the path holds when

   (T + 16) x 7.299 ns < 10,330 ns, that is T <= 1,399 core cycles.

In rx cycles the fixed stages take 1 + 3.65 + 8.03 + 3 = 15.68 of the
1,037, which leaves S = 1,021.3 rx cycles (10,213 ns) for the solve. The
bound holds at every phase of core_clk against rx_clk, because the phase
only moves the first core_clk stage inside its period.

The next group's snapshot comes 1,020 rx cycles (1,397 core cycles) after
this one's, and the solver must be idle for it. The group time is
therefore the tighter bound on T. We hold the solve to 1,370 core cycles,
which leaves 27 core cycles to the group time and 29 to the deadline, and
the design keeps the worst case far below it (Solver schedule). The previous
group's drain must also have left the active set before the swap, which it
does about 24 transfers before its slot ends (see Buffers and the output
FIFO).

Solver schedule
~~~~~~~~~~~~~~~

GF_MULTS (16 to 32, default 16) is the budget of general GF(2^8)
multipliers for the recursion and the evaluators. The discrepancy needs 14
of them (Lambda_0 is always 1), and so do the update and the scaled copy
of the old locator. Below 30 the solver builds 14 multipliers and a length
change takes one more cycle; from 30 on it builds 28 and the update and the
scaled copy share a cycle. Multipliers beyond these would have nothing to
do in any cycle of the schedule, so they are not built. A solve takes
exactly

   T = 2 + J + Rj + F + Rf + V + 28

core cycles, counted from the cycle after snap_valid up to and including
the cycle of ho_last, plus any cycles that the handoff waits for
``set_free``:

- 2 cycles load the snapshot.
- J is the joint recursion, 128 steps. A step costs 1 cycle when it is
  skipped (n < L) or d = 0, 1 + ceil(15 / GF_MULTS) when d is not zero
  and the length stays, and 1 + ceil(30 / GF_MULTS) when the length
  changes (the update and the scaled copy of the old locator).
- Rj = 128 cycles of root count (255 positions, 2 per cycle) when the
  joint recursion ends without overflow and with L at most 14, else 0.
- F and Rf are 0 when the joint locator is accepted. Otherwise F is the
  fallback recursion, 16 steps for each of the 8 interleaves in turn at
  the same costs, and Rf = 128 cycles of root count for the 8 locators in
  parallel.
- V is the evaluators, one coefficient Omega_l,k per cycle (up to 14
  products): 8 x 14 = 112 cycles in joint mode, 8 x 8 = 64 in fallback.
- 28 cycles write the handoff words.

.. list-table::
   :header-rows: 1

   * - step (worst case)
     - GF_MULTS = 16
     - GF_MULTS = 32
   * - snapshot load
     - 2
     - 2
   * - joint recursion, 128 steps
     - 384
     - 256
   * - joint root count
     - 128
     - 128
   * - fallback recursion, 8 x 16 steps
     - 384
     - 256
   * - fallback root count
     - 128
     - 128
   * - evaluators (fallback)
     - 64
     - 64
   * - handoff
     - 28
     - 28
   * - bound
     - 1,118
     - 862

A joint solve that is accepted never runs the fallback, so the worst case
is a joint recursion that fails its root count followed by the fallback.
The length changes at most 15 times in a recursion, so real solves are
shorter than the bound. ``res_cycles`` reports T, and the peak since reset
is readable over SPI (``SOLVE_PEAK``). The reference model computes T for
every case, and the bench compares it.

Output FIFO and buffer reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 8 columns (32 transfers). A column is searched in
five core cycles (36.5 ns) and sent in four rx cycles (40 ns), so the drain
runs ahead of the slot until the FIFO is full, and then leads it by about
28 transfers. A buffer is written again at the earliest by the group three
places later, whose first write comes about 2 + 5 rx cycles after its
rx_sog, which is 4 transfers before the end of the draining group's slot.
By then the drain has finished that buffer for more than 20 transfers.

Crossings
---------

Every crossing and asynchronous input is bounded by one core_clk period
(7.299 ns).

.. list-table::
   :header-rows: 1

   * - from, to
     - what
     - scheme
   * - rx_clk to core_clk
     - input FIFO, 8 entries of 19 bits
     - Gray pointers, two-stage synchronizers
   * - core_clk to rx_clk
     - output FIFO, 8 entries of 66 bits
     - Gray pointers, two-stage synchronizers
   * - core_clk to rx_clk
     - enable, soft reset
     - two-stage synchronizers
   * - rx_clk to core_clk
     - underrun event
     - toggle, two-stage synchronizer
   * - spi_sclk to core_clk
     - write request, read request
     - toggle, two-stage synchronizer, with held address and data
   * - core_clk to spi_sclk
     - held read word
     - stable for 400 ns before the shift register loads it
   * - spi_cs_n
     - frame reset
     - asynchronous reset, released by the falling edge, recovery timed

Resets
------

rst_n asserts asynchronously everywhere and is released through one
two-stage synchronizer per clock domain. Its effect, and that of each other
reset alone, on a group in flight:

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - effect on groups in flight
   * - rst_n
     - everything
     - all lost; outputs idle from the assertion on
   * - soft reset (CONTROL bit 1, a level)
     - the decode pipeline in the core_clk and rx_clk domains, whether or
       not rx_clk runs: framing, FIFOs, syndromes, solver, search,
       correction, slot timers, buffer roles
     - all lost; tx_valid, tx_sog and tx_uncorrectable low and tx_data zero
       from the first core_clk edge after the write that sets SOFT_RESET
       reaches CONTROL, with rx_clk running or stopped; registers and
       counters kept, but from release 1.5 INT_STATUS is held at zero
   * - spi_cs_n high
     - the SPI frame logic only
     - none; a frame cut short does nothing

The soft reset asserts the rx_clk domain's reset without an rx_clk edge,
as rst_n does, and releases it through the same two-stage synchronizer, so
that both ends of every crossing are reset together. At that first
core_clk edge the tx outputs go idle asynchronously, through the rx_clk
domain's reset tree and the output pads, and no underrun of the aborted
groups is counted after soft reset ends.

While any reset is asserted, the port behind it accepts nothing. After
rst_n rises, a group whose rx_sog is sampled at the fourth rising edge of
rx_clk or later is accepted. After the SPI frame that clears soft reset
ends, a group is accepted from the 12th rx_clk edge after spi_cs_n rises.
After rst_n rises, an SPI frame whose spi_cs_n falls 3 core_clk cycles or
more later is served. The frame logic stays in reset after rst_n until
spi_cs_n has been seen high for at least 3 core_clk cycles.

The receive port takes CONTROL.ENABLE through a two-stage synchronizer in
the rx_clk domain. Every reset of that domain clears both stages
(RESET_VALUE 0), so the port leaves a reset disabled, whatever ENABLE held
before it, and sees ENABLE from the second rx_clk edge after the domain's
reset is released. After rst_n that is the fourth edge. An rx_sog sampled
at the third edge or earlier is therefore ignored as with ENABLE low, and so
are the transfers that follow it. It starts no group and is not a framing
error. rst_n asserted in shift mode resets the same registers, so when
test_mode and scan_en fall as rst_n rises the same rule holds from that
release. The bench checks the third and the fourth edge after both
releases (run ``test=reset_release``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - core_clk
     - 7.299 ns (137 MHz); 40 ns in shift mode
     - its own pad, north
   * - rx_clk
     - 10 ns or longer, asynchronous to core_clk, duty cycle 45% to 55%
     - pad, west
   * - tx_clk
     - rx_clk forwarded, generated on the tx_clk port
     - pad, east
   * - spi_sclk
     - 50 ns, asynchronous, runs only inside a frame
     - pad, south

rx_clk may pause between any two rising edges, within or between groups,
because D and the slots count its edges. Setup uncertainty is 0.25 ns and
hold uncertainty 0.05 ns on every clock.

- Mode ``func``: test_mode = 0, scan_en = 0.
- Mode ``shift``: test_mode = 1, scan_en = 1. core_clk at 25 MHz clocks
  every register through ``rsd_clock_mux`` cells on the rx_clk and
  spi_sclk roots. rx_data[7:0] carry scan_in[7:0] and tx_data[7:0] carry
  scan_out[7:0], selected by test_mode in ``rsd_tx``.

The layout stitches the scan chains, so the RTL has none, and in an RTL
simulation of shift core_clk runs the functional logic of both domains.
The RTL's assertions guard functional rules and are not built. Each is
checked in mode ``func`` only, from a reset of its domain that follows the
last rise of test_mode: shift replaces the state, and the rst_n after it
starts the chip afresh.

The 19 tx pad registers (tx_data, tx_valid, tx_sog, tx_uncorrectable,
sg13g2_dfrbpq_1) launch on the rising edge of rx_clk, the edge that tx_clk
forwards. Their D inputs come through one ``rsd_test_mux`` each, which
selects scan_out[7:0] onto tx_data[7:0] and holds the other outputs low in
test mode. Between a pad register and its pad the layout puts only a delay
chain and a pad driver, so that the outputs change between 1.0 and 5.0 ns
after tx_clk at the pins (``timing.rst``). A chain holds the kit cells
sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1 and
sg13g2_buf_1, and the pad driver is an sg13g2_buf_8 beside the pad.

tx_clk takes one path in the layout (``flow/cts.tcl``). The rx_clk root
feeds the tx branch's sg13g2_buf_16 at the east end of channel 1, which
drives a second sg13g2_buf_16 at the east core edge level with the tx_clk
pad. Its output net is a spine along the east pads. The spine drives the
sg13g2_buf_8 leaves that clock the tx pad registers, at most five
registers a leaf, and one more sg13g2_buf_8 that drives the tx_clk pad.
Below the spine one buf_8 and its wire stand on either side.

The tx pad registers are left out of the scan chains. In shift mode each
of tx_data[7:0] shows its chain's last flip-flop one core_clk cycle later,
through its pad register, and the other tx outputs stay low. Every chain
starts on a falling-edge flip-flop that the layout adds beside its scan
input, so that the scan input has half a cycle of hold against the
chain's first rising-edge flip-flop.

RTL freeze
----------

The RTL is frozen. It passes the bench's runs (twelve since ``test=reset_release``), 90% line and branch
coverage, and the layout's equivalence proof, and the outline is set from
its measured area (``floorplan.rst``). A later change of the RTL needs a
reason from a report, a review or a failing test, and the same review as
the plan.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the receive port's CONTROL.ENABLE synchronizer resets to 0, not 1
     - bench run ``test=soft_reset_disabled`` failed: with soft reset
       cleared while ENABLE was low, the synchronizer left reset at 1 and
       the port took an rx_sog in its first rx_clk cycles, counting a
       framing error. At reset 0, ENABLE (reset value 1) still arrives by
       the fourth rx_clk edge after rst_n, the first at which a group is
       accepted, and the run passes (sign-off run fn_a).
   * - the tx pad registers launch on the rising edge of rx_clk and take
       the stage registers' place, and the test muxes stand ahead of them
     - release 1.2 left the transmit window open (run r36: -0.309 ns output
       hold at slow, -0.286 ns output setup at fast, pending), and the
       falling launch has no chain that meets both. The structure was
       reviewed (``design_review.rst``, TX1 to TX7). Sign-off run fn_b on
       the changed RTL: bench 17 of 17, coverage 99.45% of lines and
       98.34% of branches, mutants 29 of 30 and 19 of 20 (survivors 16 and
       107, proved equivalent in run r37). The tx monitor fails the
       falling-edge RTL of release 1.2. The mutant proofs were not run
       again: none of them reads the transmit unit.

Release 1.5 changes the RTL once more, as a patch on the frozen sources
(``eco/release_1p5.patch``) that the layout takes in metal on release
1.4's spare cells (``doc/integration.rst``, Releases 1.4 and 1.5):

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - INT_STATUS is held at zero while CONTROL.SOFT_RESET is 1, and ID
       reads 0x52534432
     - events of a pipeline that soft reset aborts showed in INT_STATUS
       after soft reset ended, and the revision must be readable. The
       bench's test of it fails on release 1.4's RTL (``make
       eco-bench-frozen``) and passes on the patched RTL, and the ECO
       netlist is proved equivalent to the patched RTL (``make
       eco-equivalence``, run r43). The change was reviewed
       (``design_review.rst``, E1 to E8)

Release 1.7 changes the RTL again, and the layout is made anew from it:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - soft reset asserts the rx_clk domain's reset on the reset pins of
       its two-stage synchronizer (rst_n and the soft reset's run flag,
       bypassed to rst_n in test mode), whose d input is tied high, and
       releases it through the two stages
     - with rx_clk stopped while SOFT_RESET was 1, the rx_clk side of every
       crossing kept its state while the core_clk side was reset. The
       output FIFO's two sides then disagreed about its fill, every later
       group underran until rst_n or a soft reset with rx_clk running, and
       an underrun signalled before the soft reset was counted again. The
       bench's runs ``test=reset_soft`` and ``test=soft_reset_disabled``
       fail on release 1.6's RTL (25 and 11 errors) and pass on the
       changed RTL (``design_review.rst``, V1 to V4)
   * - the RTL's assertions are checked in mode ``func`` only, from a
       reset after the last rise of test_mode; the logic is unchanged
     - an RTL simulation that entered shift while a group was being
       received stopped on the input FIFO's ``no_overflow``. The bench's
       run ``test=test_mode`` fails so on release 1.7's first RTL (commit
       a9ec8fd) and passes on the changed RTL. Synthesis gives the same
       netlist byte for byte, and the proof of the changed RTL against
       release 1.7's placed and final netlists ends equivalent (run r51)

Cell count
~~~~~~~~~~

Synthesis gives 36,973 cells with 9,034 registers at GF_MULTS = 16 (run
r04), against the plan's estimate of 31,000. At 32 the solver builds 14
more multipliers and about 2,500 more cells, so 16 comes nearest the
estimate. The units measured in their first syntheses:

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - measured
   * - solver
     - 11,000
     - 16,518 (18,992 at GF_MULTS = 32)
   * - syndrome array
     - 4,500
     - 2,952
   * - search
     - 9,500
     - 8,904
   * - correction
     - part of 2,500
     - 568

The solver is over its estimate in its syndrome windows (about 4,500 cells
for 1,024 flip-flops with their rotation muxes), the auxiliary read and
shift (about 1,900) and the root counts (about 3,000).
