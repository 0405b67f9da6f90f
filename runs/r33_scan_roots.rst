r33: scan chains by clock root, and the SRAM lead's last step
=============================================================

Run r31 left 339 hold buffers in the final layout: 64 at SRAM inputs, 207
on scan paths, 64 on the rx pad paths and 4 behind spi_mosi
(``runs/r31_release.rst``). Of the scan buffers, 131 stood on links from
one clock root to another. This run removes those links at the stitch, and
then finds why the SRAM input class changes so much from one rebuild to the
next.

Each variant ran ``make stitch`` and ``make backend-final`` on six threads
in the working tree from r31's global placement (its ``3_1_gpl.def`` is the
same file, byte for byte), and ``make hold-buffers`` on its final database. r33c,
the layout kept, also ran sign-off with ``--only slack,electrical`` on its
own output folder, and the scan shift check on its final netlist.

The links between roots
-----------------------

A project script read r31's ``scan_chains.tsv`` against its final database
and gave each flop the clock port behind its clock pin (through buffers,
clock gates and the clock muxes' functional input). Links by the roots at
their two ends::

   core_clk -> core_clk  8453      rx_clk -> rx_clk     266
   core_clk -> rx_clk      80      rx_clk -> core_clk    87
   core_clk -> spi_sclk    41      spi_sclk -> core_clk  41
   spi_sclk -> spi_sclk    56      rx_clk <-> spi_sclk    2

``make hold-buffers`` on r31, scan buffers by the functional clocks of the
path's two ends::

   76 core_clk -> core_clk    87 core_clk -> rx_clk    38 core_clk -> spi_sclk
    2 rx_clk -> core_clk       4 spi_sclk -> rx_clk

Nearly every link from core_clk into rx_clk or spi_sclk took a buffer, and
almost none the other way. In shift mode the core_clk test clock reaches
the three roots through three trees; the shift-mode delay of run r30
balances their means at the slow corner, and at the fast corner the
core_clk registers stay the earliest (r31's tree stage: 1.391, 1.459 and
1.428 ns). The chains were stitched by location alone, so they crossed
between the roots wherever an rx_clk or spi_sclk flop stood in a band.

The variants
------------

- r33a: each chain takes its band's rising-edge flops root by root, rx_clk,
  then spi_sclk, then core_clk, each root's share walked as the band was
  before (``flow/scan_stitch.tcl``). The chains then cross between roots
  on 10 links, all from rx_clk or spi_sclk into a later root in the order.
  But the walk of the rx_clk share starts far from the chains' heads: the
  last falling-edge flop of each chain is a tx pad register at the east
  edge, and in chains 0, 3 and 7 the link from it ran to an rx pad register
  at the west edge (1,282, 1,547 and 1,286 um, against 12 to 169 um in
  r31). At the tree stage the tx outputs spread over 1.257 ns at the slow
  corner, against 0.197 ns in r31::

     tx window slow: tx_clk at its pin 9.758 to 10.799 ns, outputs change 0.721 to 4.316 ns after it, spread 1.257 ns

  The scan class took 262 buffers, all on links inside core_clk (80 into
  u_solver.u_window, 72 into u_chien.g_omega, 51 into u_syndrome.g_bank),
  260 of them at global route. The core_clk share's walk there is not the
  same as r31's, since it started where the rx_clk share ended; we did not
  trace why these links needed so much more.
- r33b: as r33a, and where a chain goes on from its last tx pad register
  over more than 100 um, a buffer (``scan_isolate_N``, sg13g2_buf_1,
  dont_touch) beside the register drives the link; 7 chains got one. Only
  the last root's walk must end running west to east. The tree stage's tx
  spread was 0.169 ns at slow, and the scan class fell to 21. But the SRAM
  input class took 162, 120 of them at the tree stage.
- r33c: as r33b, with the SRAM lead's balance changed (``flow/cts.tcl``).

The SRAM lead
-------------

The SRAMs are clocked 1.0 ns before the registers' mean at the slow corner,
which leaves about 0.4 ns at fast. There the SRAM inputs' hold slack before
repair lies near zero, and the SRAM hold margin (0.1 ns) then pads every
input below it. The balance puts delay cells in front of the early side and
keeps a cell while it shrinks the gap, the coarsest first. In r33b one
dlygate4sd3_1 in front of the SRAM head overshot and left the lead 0.12 ns
short::

   r33b  core_clk_wait: 1 cells, -0.119 ns left
         core_clk slow: registers 3.036 ns, SRAMs 2.199 ns
         fast       SRAM input hold -0.030 ...   (tree stage, before repair)
         hold buffers into SRAM inputs: 120    (after the tree stage's repair)
   r31   core_clk_wait: 1 cells, 0.016 ns left
         core_clk slow: registers 3.063 ns, SRAMs 2.085 ns
         fast       SRAM input hold 0.030 ...
         hold buffers into SRAM inputs: 7

Now the SRAM side, when it must wait, takes the finer steps (down to
sg13g2_buf_1) and gives back any cell that leaves the lead short by more
than the 0.03 ns tolerance; a lead one step long only widens the read
paths. In r33c::

   core_clk_wait: 1 cells, 0.034 ns left
   core_clk slow: registers 3.042 ns, SRAMs 2.050 ns
   core_clk fast: registers 1.358 ns, SRAMs 0.939 ns
   fast       SRAM input hold 0.030 ...   (tree stage, before repair)
   hold buffers into SRAM inputs: 5       (after the tree stage's repair)

This explains r33b's SRAM class and the swings seen before that with a
lead cut short (r30a). It does not explain r33a's 104, whose lead was
0.953 ns at slow and 0.424 ns at fast, and whose SRAM buffers came at
global route and in the ECO (8 after the tree stage, 42 after global
route, 73 after the ECO by the back end's own count).

Results
-------

The back end's final report (its own extraction, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r33a
     - r33b
     - r33c
   * - core setup, func, slow (ns)
     - +0.106
     - +0.116
     - +0.128
     - +0.103
   * - core hold, func, fast (ns)
     - +0.055
     - +0.061
     - +0.066
     - +0.060
   * - shift hold, slow / fast (ns)
     - +0.212 / +0.053
     - +0.271 / +0.061
     - +0.255 / +0.066
     - +0.264 / +0.060
   * - tx output hold, slow (ns)
     - -0.510
     - -0.820
     - -0.450
     - -0.450
   * - tx output setup, fast (ns)
     - -0.340
     - -0.310
     - -0.360
     - -0.360

Hold buffers by class, ``make hold-buffers``:

.. list-table::
   :header-rows: 1

   * - class
     - r31
     - r33a
     - r33b
     - r33c
   * - SRAM inputs
     - 64
     - 104
     - 162
     - 49
   * - scan paths
     - 207
     - 262
     - 21
     - 20
   * - of them between clock roots
     - 131
     - 0
     - 0
     - 0
   * - rx pad paths
     - 64
     - 64
     - 64
     - 64
   * - other core paths
     - 4
     - 4
     - 4
     - 4
   * - total
     - 339
     - 434
     - 251
     - 137

r33c at sign-off (``signoff run ... --only slack,electrical``, against
r31's whole sign-off)::

   PASS  electrical   19 of 19 items passed, 69 s
   FAIL  slack        37 of 39 items passed, 69 s
           fail output_hold/func/slow_1p08V_125C: -0.48304 ns (at least 0), u_core.u_tx.tx_data[6]$_DFF_NN0_/Q to tx_data[6]; 19 of 21 endpoints miss, by 8.141 ns in all
           fail output_setup/func/fast_1p32V_m40C: -0.21791 ns (at least 0), u_core.u_tx.tx_valid$_DFF_NN0_/Q to tx_valid; 19 of 21 endpoints miss, by 3.829 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r33c
   * - core setup, func, slow (ns)
     - +0.069
     - +0.118
   * - core hold, func, fast (ns)
     - +0.056
     - +0.060
   * - shift hold, slow / fast (ns)
     - +0.202 / +0.048
     - +0.267 / +0.060
   * - tx output hold, slow (ns)
     - -0.546 (tx_sog)
     - -0.483 (tx_data[6])
   * - tx output setup, fast (ns)
     - -0.197 (tx_data[15])
     - -0.218 (tx_valid)
   * - electrical
     - pass
     - pass

The scan shift check on r33c's final netlist shifted all 8 chains end to
end with 0 bits wrong and 0 unknown. The two tx rows stay open: the window
moved 0.063 ns towards hold and 0.021 ns away from setup, and the tx_clk
chain is set at the tree stage, where the estimates read hold -0.31 and
setup -0.33 ns. Sign-off then reads the hold row 0.27 ns worse than the
setup row; a chain about 0.13 ns shorter would bring both near -0.35 ns,
which still misses.
