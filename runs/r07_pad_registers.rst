r07: a register at each pad, and the chain heads' scan inputs
============================================================

Cause
-----

In r06 the 19 tx outputs left the chip over a spread of 0.69 ns at the slow
corner (0.45 ns in ``main``). Their registers and test muxes stood where the
placer pulled them, up to 1.1 mm from their pads, and each output's path to
its pad had its own wire and repair buffers. On the receive side every rx
pad register stood east of the SRAM column, 0.8 to 0.95 mm from its pad.

The func-mode setup misses of r06 end at the scan inputs (SCD) of the chain
heads. Each chain starts at the core pin of an rx_data[7:0] pad, and its
head is a falling-edge tx register, so the path has half a period and
crosses the die. The kit's scan flops keep their SCD setup and hold checks
without a condition on SCE, so the case analysis on scan_en cannot remove
them, although with SCE at 0 the flop never reads SCD. The path is false in
func mode, and the equivalence proof, which holds scan_en at 0, covers it.
Reordering the chains cannot help: the 19 falling-edge registers must lead
their chains, so eight of them always take an rx_data pin.

Fix
---

- ``flow/pad_registers.tcl``, called by ``flow/global_place.tcl`` before
  global placement, finds each pad's cells by their nets: the register
  whose D pin the input pad's core pin drives, and for an output the test
  mux that drives the pad and the register behind the mux's A0. It places
  them in the row nearest the pad's core pin, 2 um from the core edge, and
  fixes them (56 cells at 37 pads). Its settings are the new
  ``PAD REGISTERS`` section of ``flow/settings.tcl``. Scan stitching still
  reads the locations after global placement.
- ``constraints/func.sdc`` cuts the paths from rx_data[7:0] to the
  falling-edge captures of rx_clk, with its reason. In r06 exactly eight
  paths matched (one to each head's SCD), the same with rx_valid and rx_sog
  added.

Results
-------

This run went to the clock tree only, with the tree script of r06. Figures
in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - placement, flow constraints: setup / hold
     - -2.713 / -0.443
     - +0.256 / -0.550
   * - clock tree, func slow setup / hold
     - -0.368 / -0.815
     - +0.501 / -0.604
   * - clock tree, func fast setup / hold
     - -0.677 / +0.068
     - -0.391 / +0.053
   * - rx_clk registers on the west branch
     - 0
     - 18 (the pad registers)
   * - spread of the tx outputs, slow / fast
     - 0.69 / 0.27 (routed)
     - 0.18 / 0.08 (clock tree)

The remaining func misses are the tx outputs alone::

    slow: tx_clk at its pin 9.74 to 10.59 ns, outputs change 0.95 to 3.41 ns after it
    fast: tx_clk at its pin 4.22 to 4.58 ns, outputs change 3.10 to 4.64 ns after it

The input FIFO's write side stood north of the column and went to the east
branch by location; r08 assigns the branches by unit. The floorplan and scan
checks were not run on this placement (they were on r08's).
