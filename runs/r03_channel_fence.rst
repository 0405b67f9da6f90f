r03: channel fences held no read capture flops
==============================================

Each buffer's channel between its two SRAMs is an exclusive fence for the
buffer's station registers and for the cells that only its own SRAMs' pins
reach. In r01 and r02 each fence held 54 cells, the station registers alone.

Cause and fix
-------------

The read capture flops (``captured[k]``) are declared outside ``u_buf[k]``
and were to be found by their connection to the SRAM outputs. They also share
the clock net with every SRAM, so they seemed to reach all three buffers and
were left out. Nets of more than 16 pins (``channel_net_fanout``: the clock
and the ties) no longer count as reaching a cell.

.. list-table::
   :header-rows: 1

   * - run
     - cells per fence
     - fence fill after placement
   * - r02
     - 54
     - 13.5%
   * - r03
     - 118
     - 29.4%

Setup slack moved from -5.739 to -5.679 ns, still set by the tx outputs.
