r05: equivalence through the pad ring
=====================================

The first proof of the stitched netlist (r01's RTL) against the RTL ended
NOT-EQUIVALENT at ``u_pad_tx_data_0.u_pad.c2p``, with 8,713 points apart.

Cause and fix
-------------

The checker cuts its model at pad cells, so the held ``scan_en`` and
``test_mode`` ports stopped at their input pads and the scan flops' selects
and the scan-out muxes stayed free on the core side. The synthesized netlist
had passed because it had no scan selects yet. ``tools/eq_pads.py`` now
replaces each signal pad by its function in the reference, the netlist and
the synthesis stages before the proof.

Later RTL gave INCONCLUSIVE results until the job took the reference's x as
don't-care. The reference findings named an undriven solver ``test_enable``
and a read of ``locator_q`` past its end, which the netlist is free to fill.
The job now chooses ``golden_x: dont_care`` whenever the findings name such
an x, and prints them.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - 3_2_stitch, pads as cut points
     - NOT-EQUIVALENT
     - 5 min
   * - 3_2_stitch, pads replaced, x free
     - INCONCLUSIVE
     - 11 min
   * - 3_2_stitch, pads replaced, x don't-care
     - EQUIVALENT
     - 15 s
   * - 3_3_place (after repair), same job
     - EQUIVALENT
     - 24 s
   * - 3_2_stitch with one scan select tied high
     - NOT-EQUIVALENT
     - 2 min

The proof holds ``scan_en`` and ``test_mode`` low and lists three clocks, so
glitches and clock crossings are not checked by it.
