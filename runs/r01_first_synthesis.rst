r01: first synthesis of the RTL
===============================

The first synthesis of ``rsd_chip`` from the RTL (``make place`` with
``constraints/func.sdc``, first die 1,870 x 2,500 um) replaced the stand-in
netlist that the floorplan, pad ring, grid and scan scripts were written on.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cells in the netlist
     - 44,455
   * - buffers added by synthesis (sg13g2_buf_*)
     - 3,113
   * - pads and SRAMs
     - 70
   * - standard cells without those buffers
     - 41,272
   * - registers
     - 8,719

The plan assumed about 31,000 cells, so the first count is a third higher.
The limit of 62,000 cells still holds. Later RTL revisions came down to
36,973 cells with 9,034 registers (r04).

Placement
---------

Timing-driven global placement ran with the scan flops in place and did not
fail, so the flow keeps it on. After detailed placement the worst setup slack
was -5.718 ns (TNS -126.97 ns), all of it on the tx outputs against the
forwarded tx_clk, which has no pad or tree delay before the clock tree is
built. Placed utilization was 60.5% of the core, over the 52% that the
outline is to be sized for.

What was not checked: routing, and the hold misses (-0.563 ns into the SRAM
inputs), which belong to the clock tree stage.
