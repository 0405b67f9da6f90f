r26: hold buffers of run r24 by class
======================================

Run r24's routed layout holds 1,643 hold buffers. We sorted them by the
path each one sits on, timed every one of them in both modes at the fast
and slow corners on sign-off's extraction, and traced the 81 buffers on
the register read bus to their cause. No layout was rebuilt.

What was run
------------

The back end's hold repair names each buffer it inserts ``hold<N>``. The
back-end logs of r24 report 640 of them at the clock tree stage, 41 and
631 at global routing and 329 in the ECO, 1,641 in all, while the stage
DEFs hold 640, 674 and 329 new names. We did not find where the two extra
names at global routing come from.

``scripts/hold_buffers.tcl`` reads the routed DEF with the kit's views,
follows each buffer's run of hold buffers back to its driver and forward
to its sink pins, and follows the logic on from there to the registers,
SRAMs and pads at both ends. Each register takes the clock of the pad
that its clock pin leads back to in functional mode (through the clock
muxes' A0 input). A buffer takes the first of these classes whose test
its paths meet:

.. list-table::
   :header-rows: 1

   * - class
     - test
   * - SRAM inputs
     - reaches an input of an SRAM
   * - scan paths
     - reaches an SCD pin
   * - rx pad paths
     - starts at an rx_data, rx_valid or rx_sog input pad
   * - tx pad paths
     - reaches a tx output pad or a tx pad register
   * - register read bus
     - starts at ``u_regs.reg_rd_word`` and reaches a register of ``u_spi``
   * - clock-domain crossings
     - its launching and capturing registers name more than one clock
   * - other core paths
     - none of the above

A buffer whose driver, sinks or register clocks cannot be found counts as
unclassified. The table then prints it, and the script fails on it only
with ``HOLD_STRICT=1``, so that a survey of a new layout still gives the
whole table, while a gate can ask for the failure. With a SPEF the script
also times each buffer's worst hold path in the func and shift modes of
``constraints/func.sdc`` and ``constraints/shift.sdc`` at one corner, as
sign-off does, and reports whether each mode still needs the buffer's run.
The commands, on the r24 build::

    HOLD_DESIGN=build/backend/main/6_final.def \
      taskset -c 12-13 openroad -no_splash -threads 2 -exit scripts/hold_buffers.tcl
    HOLD_DESIGN=build/backend/main/6_final.def HOLD_CORNER=fast \
      HOLD_SPEF=build/signoff/rsd_chip/parasitics/fast_1p32V_m40C.spef \
      taskset -c 12-13 openroad -no_splash -threads 2 -exit scripts/hold_buffers.tcl

and the same with ``HOLD_CORNER=slow`` and the slow SPEF. The first takes
10 s, each timed run about 10 minutes. The worst hold slacks came out as
sign-off's (func and shift at fast 0.061 ns, shift at slow 0.321 ns). The
script failed, as it should, on a missing DEF or SPEF, on an unset
``HOLD_DESIGN``, on r24's placed DEF (``no hold buffer (hold<N>)``), on
the back end's own ``6_final.odb``, whose schema openroad cannot read, and,
with ``HOLD_STRICT=1``, on a copy of the DEF with one sink pin taken off a
buffer run (``7 hold buffers are unclassified (HOLD_STRICT)``).

Counts
------

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - runs (drivers)
     - clock tree / global route / ECO
   * - SRAM inputs
     - 129
     - 88
     - 59 / 31 / 39
   * - scan paths
     - 1,111
     - 869
     - 284 / 538 / 289
   * - rx pad paths
     - 126
     - 18
     - 126 / 0 / 0
   * - tx pad paths
     - 0
     - 0
     - 0 / 0 / 0
   * - register read bus
     - 81
     - 31
     - 3 / 77 / 1
   * - clock-domain crossings
     - 190
     - 78
     - 163 / 27 / 0
   * - other core paths
     - 6
     - 1
     - 5 / 1 / 0
   * - unclassified
     - 0
     - 0
     -
   * - total
     - 1,643
     - 1,085
     - 640 / 674 / 329

The crossings are the output FIFO's entries into ``u_tx.column_data``
(123 buffers), its write pointer into the rx_clk synchronizer, CONTROL.ENABLE
into its synchronizer and the rx_clk reset synchronizer. The other core
paths are one run of six delay cells behind the spi_mosi pad. Of the scan
buffers, 766 sit on chain links within core_clk and 345 on links that pass
from one clock root to another (core_clk to rx_clk 247 on 80 links,
core_clk to spi_sclk 94 on 41, spi_sclk to rx_clk 4 on 1).

Which mode needs them
---------------------

A mode needs a buffer where its worst hold path through the buffer, less
the delay of the buffer's run, keeps less than the repair's margin (0.05
ns, 0.1 ns at the SRAM inputs). Removing a run also changes loads and
slews, so these figures are estimates. Counts of buffers, sign-off's SPEFs
of r24:

.. list-table::
   :header-rows: 1

   * - class
     - hold cut in func
     - fast: func only / shift only / both / neither
     - slow: func only / shift only / both / neither
   * - SRAM inputs
     - 0
     - 0 / 0 / 16 / 113
     - 0 / 0 / 0 / 129
   * - scan paths
     - 341
     - 0 / 330 / 5 / 776
     - 0 / 247 / 4 / 860
   * - rx pad paths
     - 0
     - 0 / 0 / 126 / 0
     - 0 / 0 / 126 / 0
   * - register read bus
     - 2
     - 0 / 12 / 0 / 69
     - 0 / 0 / 0 / 81
   * - clock-domain crossings
     - 15
     - 0 / 184 / 0 / 6
     - 0 / 182 / 0 / 8
   * - other core paths
     - 0
     - 0 / 0 / 6 / 0
     - 0 / 0 / 6 / 0

The rx pad runs need both modes, but not equally. Their 18 runs hold 30.0
ns of delay at fast and 70.2 ns at slow, of which func wants 3.3 ns and
26.9 ns, and shift 25.4 ns and 53.8 ns. The spi_mosi run (2.4 ns at fast,
5.7 ns at slow) is wanted by func for 0.9 ns and 1.5 ns and by shift for
1.9 ns and 3.9 ns.

Skew
----

Capturing clock latency less launching latency at the registers' clock
pins, over every buffer's worst hold path from a register, least / median
/ most, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - fast, func
     - fast, shift
     - slow, func
     - slow, shift
   * - SRAM inputs
     - -0.39 / -0.32 / -0.28
     - -0.39 / -0.32 / -0.28
     - -0.89 / -0.79 / -0.70
     - -0.89 / -0.79 / -0.70
   * - scan paths
     - 0.07 / 0.13 / 0.77
     - 0.07 / 0.13 / 0.70
     - 0.15 / 0.26 / 1.78
     - 0.15 / 0.28 / 1.52
   * - register read bus
     - 0.05 / 0.06 / 0.06
     - 0.18 / 0.19 / 0.24
     - 0.12 / 0.13 / 0.13
     - 0.44 / 0.45 / 0.48
   * - clock-domain crossings
     - 0.12 / 0.13 / 0.13
     - 0.15 / 0.65 / 0.67
     - 0.27 / 0.29 / 0.30
     - 0.33 / 1.41 / 1.47

The SRAM class is not a matter of skew. The SRAM clock branch leads the
stations that launch into it, as the clock tree plans (0.97 ns at slow in
r24), so skew adds 0.28 to 0.89 ns to their hold slack. What the SRAM
inputs need comes from the macro's own hold time (about 0.3 ns on A_ADDR
at fast, against 0.1 ns at a flop) and the repair's extra 0.1 ns, and
with sign-off's extraction only 16 of the 129 are still needed, all at
fast. With the back end's own fast extraction 54 are, because it puts the
SRAM inputs' hold at fast at 0.100 ns where sign-off finds 0.134 ns. In
shift mode the rx_clk and spi_sclk registers stand behind the clock muxes'
test input and capture late (rx_clk registers 1.03 ns after the core_clk
registers at slow in r24's clock report), and that late capture is what
the scan links between roots and the crossings pay for.

Register read bus
-----------------

r24 still carries the buffers that r22 found. The bus plan script, run on
r24 at fast, counts 96 hold buffers on the register read bus (45 in r22),
and the classes above put 81 of them on the bus first. They are 76
``sg13g2_buf_1`` and five ``sg13g2_dlygate4sd2_1`` in 31 runs in front of
30 of the 32 ``u_spi.miso_shift`` D pins, and 77 came at global routing.

Their cause is the shift mode, not the functional constraints. The back
end repairs hold in four scenes, func and shift at slow and fast
(``flow/corners.tcl``, ``read_modes`` and ``repair``), from
``constraints/func.sdc`` and ``constraints/shift.sdc`` themselves
(``tools/backend.mk``, ``FUNC_SDC`` and ``SHIFT_SDC``). ``flow.sdc`` is read
only by synthesis and the placement stages, which repair no hold, and it
sources ``func.sdc``, so no hold cut of ``func.sdc`` lacks its counterpart
there. In func the crossing into the SPI is cut::

    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

and the worst func path through each of these buffers is the SPI's own
shift, ``miso_shift[k-1]`` to ``miso_shift[k]``, which keeps 0.23 to 0.32
ns at fast without them. In shift mode both ends run on core_clk and the
path from ``reg_rd_word`` is timed, with the SPI registers 0.18 to 0.24 ns
late at fast::

    set_case_analysis 1 [get_ports scan_en]

selects SCD at every scan flop, but the kit's Liberty gives the D pin's
``hold_rising`` and ``setup_rising`` checks no ``when`` condition, while
the cell's ``next_state`` is ``(SCE*SCD)+(SCE'*D)``. The timer keeps a
hold check on a D pin whose value no flop takes. This is the counterpart
of the SCD checks in func mode that ``doc/timing.rst`` lists as an open
item. The first hold repair of r24 started from such a check::

    0 |  0 |  0 |  0 | +0.0% | -2.966 | -133.245 | u_core.u_rx.pad_data\[13\]$_DFF_P_/D

against a shift_slow hold of -2.959 ns (TNS -132.349) before repair, where
func at slow stood at -1.451 ns (``4_1_tree.rpt``). Sign-off's shift mode
times the same checks, 32 D endpoints from ``reg_rd_word`` at each corner,
the worst 0.161 ns at fast (``miso_shift[0]/D`` from ``reg_rd_word[0]``).
At the routed stage, only 12 of the 81 are still needed, by shift at fast,
the rest being the repair's padding described below.

Proposed changes
----------------

The cause sits in ``constraints/shift.sdc``, and we did not change it or
``constraints/flow.sdc``. The proposed lines, after the test controls:

.. code-block:: tcl

    # SCAN FLOP DATA INPUTS
    # With scan_en high every scan flop takes SCD, so no D pin is read in this
    # mode. The kit's Liberty gives the D checks no condition on SCE, so the case
    # analysis above cannot remove them, and the layout would repair hold for
    # values that are never captured. The shift bench (tests/scan/tb_scan_shift.sv)
    # shifts every chain of the routed netlist end to end with scan_en high.
    set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == D"]

The cut is inside core_clk. Its bench assertion exists: the shift bench
passed on r24's final netlist with every bit right through all eight
chains. Under this mode's case analysis all 9,034 scan flops of r24 have
SCE at logic 1, and each flop's SCE was tied to scan_en when it was
swapped (``flow/scan_swap.tcl``). Timed with a copy of ``shift.sdc``
holding these lines, the read-bus buffers and the crossings (271) are
needed by neither mode at either corner, the rx pad runs keep what func
wants (3.3 of 30.0 ns at fast, 26.9 of 70.2 ns at slow), the spi_mosi run
what func wants, and the worst shift hold at fast stays 0.061 ns, on an
SCD path. No capture mode (test_mode 1, scan_en 0) is timed. If one is
added, these D paths become real in it.

The back end needs no change of its own for this, as it reads
``shift.sdc``. Two more findings are for the back end:

- 757 scan buffers and 112 SRAM buffers are needed by neither mode at
  either corner, 756 of the scan ones from global routing and the ECO. The
  ECO found 5 endpoints under the margin, all SRAM inputs, and inserted
  329 buffers, 289 of them on SCD paths. The router's hold repair pads ends
  that meet the margin narrowly unless ``-hold_missed_only`` is given. That
  option is the router's own, so it would go in through ``tools/`` rather
  than ``flow/corners.tcl``. It was not tried.
- The 345 scan buffers on links between clock roots come from chains
  stitched by location through all three roots (``flow/scan_stitch.tcl``).
  Walking each chain's rx_clk flops first, then spi_sclk's, then
  core_clk's, would turn every such link to one that captures early in
  shift mode. That was not tried either, and it would lengthen the chain
  wiring.

``flow.sdc`` says that the shift paths between flops get their hold
repair from it, and ``doc/timing.rst`` (Flow constraints) that the layout
reads it. Both predate the back end's two modes.

Not checked
-----------

The layout was not rebuilt with either change, and sign-off was not run,
so how sign-off's exception checks take the new cut is unknown. The
typical corner was not timed. The need figures take off a run's delay on
the worst path alone and ignore the change in loads. The two extra
``hold<N>`` names at global routing are unexplained.
