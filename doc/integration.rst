Dharan-RSD hand-off
===================

Dharan-RSD (``rsd_chip``) is handed on to chip integration as a set of views
of the routed chip, with the notes below on its supplies, clocks, resets and
test mode. The views are made from the database of the last back-end stage,
``build/backend/RUN/6_final.odb``, and the sealed and filled
``build/backend/RUN/rsd_chip.gds``. The back end itself is not run again.
The die is 1,934 x 2,598 um and carries 64 pads (``doc/floorplan.rst``,
Outline and Pad list).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/RUN/`` (RUN defaults
to ``main``), with a log for each session and ``times.txt`` in ``logs/``.
``make signoff`` runs it last, after the sign-off and the project's own
checks. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - for
     - checked against
     - made by
   * - layout, with seal ring and fill
     - ``rsd_chip.gds``
     - mask data, and the die in the package assembly
     - Before the copy, the target checks that the back end's GDS exists, is
       not empty and is newer than ``6_final.odb``. After it, the copy must
       not be empty. No digest is compared, so the copy itself is not
       checked. Sign-off's DRC (the kit's deck with its density rules) and
       LVS read ``build/backend/main/rsd_chip.gds``
       (``signoff/rsd_chip.toml``, ``[files]``), which is the file copied
       when RUN is ``main``.
     - ``flow/gds.py`` streams ``6_final.def`` with the cells' own GDS,
       ``flow/sealring_fill.sh`` adds the kit's seal ring and the fill, and
       the target copies the result
   * - abstract
     - ``rsd_chip.lef``
     - placing and bonding the die: outline, pins on the bond pads,
       blockages
     - Read back by the session that wrote it, and not empty. Not compared
       with the GDS.
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing, ``func`` mode, one for each of the three corners
     - ``rsd_chip_<corner>.lib``
     - timing the chip as one cell against the board and package
     - Written from the SPEF of its corner and read back by the timer in
       the same session, and not empty. Not compared with flat timing or
       with sign-off's timing.
     - ``write_timing_model``, cell ``rsd_chip``, library
       ``rsd_chip_<corner>``
   * - netlist
     - ``rsd_chip.v``
     - simulation and connectivity at the chip level
     - Not empty, and nothing more. It is not read back, simulated or
       proved. Sign-off works from ``6_final.def`` and the synthesized
       netlist (``[files]``), and the scan shift and reset checks of ``make
       signoff`` simulate ``build/backend/RUN/6_final.v``, which the finish
       stage writes from the same database in the same way.
     - ``write_verilog`` without the core fill cells
   * - parasitics, one for each of the three corners
     - ``rsd_chip_<corner>.spef``
     - timing the netlist at the chip level
     - Read back by its own session, and not empty. The annotation report
       goes to the log and is not judged by the target. Compared with
       sign-off's own extraction only on a few nets, by hand
       (``runs/r30_shift_skew.rst``, ``runs/r32_handoff_port_nets.rst``).
     - ``extract_parasitics -pairs`` and ``write_spef``, capacitance scaled
       by corner
   * - constraints, one for each mode
     - ``rsd_chip_func.sdc``, ``rsd_chip_shift.sdc``
     - the port and clock constraints that go with the netlist and SPEF
     - The session reads the sources ``constraints/func.sdc`` and
       ``constraints/shift.sdc``, and the target fails on a constraint that
       names no object. The written files are only checked to be not
       empty. Sign-off times the chip with the sources, not with these
       files.
     - ``write_sdc -mode`` after reading ``constraints/func.sdc`` and
       ``constraints/shift.sdc``, clocks propagated

The SRAM has no fast view at -40 C, so the fast corner reads its view at
-55 C.

The target stops before writing anything when the database or the GDS is
missing, when the GDS is older than the database, or when the functional
constraints hold a ``set_driving_cell``. It fails when a session stops or
logs an error, when a constraint names no object, and when any view is
missing or empty at the end.

Timing views
------------

Each Liberty view comes from a session of the router that reads the routed
database, that corner's cell, pad and SRAM libraries and nothing else, and
``constraints/func.sdc`` with every clock propagated. We keep the corners
apart because with several read at once the fast view takes some of the slow
corner's figures, which hides hold misses. The parasitics are extracted from
the routed metal with the platform's rules,
``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules``. The SPEF keeps its
coupling capacitances, and the session reads it back and writes the Liberty
view from it, so each view and the SPEF of its corner agree. The timer
counts the couplings as capacitance to ground.

The rules hold one process model. As in sign-off, the slow and fast files
take 1.12 and 0.88 times its capacitance (their ``*C_UNIT`` line), and the
typical file takes it as extracted. The layout's own timing from detailed
routing on reads the same scaled copies. The vias take the technology
LEF's resistance, as in sign-off (``runs/r30_shift_skew.rst``).

The net from each of the 48 signal ports to its pad crosses the bond pad,
whose own metal and vias the extraction does not see: it read these nets
at 1.62 pF with 60 ohm of vias in series. Sign-off gives them no wire, and
loads each pad with its pins and the board's load alone. The SPEF keeps
each port net's connections with no capacitance or resistance, so that the
views time the pad paths as sign-off does (run r32). The layout's own
timing still reads those nets as extracted, and its pad paths come out
later than sign-off's: 0.862 against 0.676 ns from the rx_clk pad to its
core pin at the fast corner (run r32), and 0.180 against 0.225 ns of tx
output setup at slow in the back end's final report (run r41). The routed
tx chain stage times the tx outputs with the port nets unwired, one corner
a session, and read them within 0.023 ns of sign-off (run r40). On the rx
pad paths, where the data and the clock both cross such a net, the back
end's hold slack at slow came within 0.015 ns of sign-off's on the five
paths sampled in run r34 (``runs/r34_release.rst``).

Path exceptions given with ``-to`` or ``-through`` do not enter the models,
which can make a view tighter than the chip. The views carry setup and hold
checks of rx_data[7:0] against the falling edge of rx_clk, which
``func.sdc`` cuts because they reach only the scan inputs of the chain
heads (see ``doc/timing.rst``).

Releases
--------

Release 1.4 added 696 spare cells in 29 clusters to the base layers, and
release 1.5 was release 1.4's layout with one change of the specification
made in metal alone: INT_STATUS is held at zero while CONTROL.SOFT_RESET
is 1, and ID reads 0x52534432 (``doc/interface.rst``, Registers). A
scripted ECO stage wired 21 spares between the registers of the change,
and only Metal1 to Metal5 and Via1 to Via4 differed between the two GDS
files (run r44). Both are built by commit cb45784, whose ``make signoff``
makes release 1.4 and then release 1.5 from it.

Release 1.6 is a new base, so every mask changes. Its RTL holds release
1.5's function, and its spare clusters stand in the whitespace of the
placed logic (``doc/floorplan.rst``, Spare cells), where release 1.4's
had cost most of the chip's timing margin (``runs/r45_spare_cost.rst``).
Its ports, pads, pin order and outline are release 1.5's, and its views are
written anew from its own layout.

Release 1.7 is again a new base, made from changed RTL: the soft reset
resets the rx_clk domain whether or not rx_clk runs (``doc/specification.rst``,
Resets). Its ports, pads, pin order and outline are release 1.6's, and
its views are written anew from its own layout. Release 1.7 is commit
2e16215, whose RTL checks its assertions in functional mode only; its
netlist, layout and views are those of commit a9ec8fd. Release 1.5's metal ECO
(``eco/release_1p5.patch``, ``flow/metal_eco.tcl``,
``signoff/rsd_chip_eco.toml``) stays in the tree for reference. No build
or CI step reads it, and it runs at commit cb45784.

Release 1.8 is commit 471530c. Its core ring keeps 5.0 um between its
TopMetal2 sides (``doc/floorplan.rst``, Power grid); its RTL, netlist
before the ECO, ports, pads, pin order and outline are release 1.7's. It
is a new base too: the ECO stage, which reads the routed layout's
extraction, resized one cell fewer and placed one buffer a site further
east, and the fill cells beside both changed, so 8 of the GDS's base
layers differ from release 1.7's
(``make compare-layers`` on the two GDS files, ``runs/r54_ring_space.rst``).
Its views are written anew from its own layout.

A later change in metal alone starts from the release's final database. Its
sign-off configuration includes ``signoff/rsd_chip.frozen.toml`` beside the
limits and the common tables, which holds the cells, places, ports, pins,
outline, clock trees and top layers to the release's, and ``make
compare-layers LAYERS_BASE=... LAYERS_CHANGED=...`` compares the two GDS
files layer by layer, where only metal and via layers may differ. The
comparison's bad input (one base layer changed, which must fail) runs in
``make signoff`` on the release's own GDS. The scan check fails a spare
flip-flop put to use outside the chains, and ``make check-spares`` takes
the table of spares that a change used.

Integration notes
-----------------

Supplies and pads
~~~~~~~~~~~~~~~~~

The core runs from VDD and VSS at 1.2 V, and the pad ring from IOVDD and
IOVSS at 3.3 V. Every signal pad draws on both rings, which the pads join by
abutment. Core supply enters only at the north and south sides. In the
views and in sign-off the three corners take the core at 1.08, 1.2 and
1.32 V and the ring at 3.0, 3.3 and 3.6 V, by the pad library that each
corner reads.

.. list-table::
   :header-rows: 1

   * - net
     - voltage
     - pad cell
     - pads
     - leads
   * - VDD
     - 1.2 V
     - sg13g2_IOPadVdd
     - 2 north, 2 south
     - 24, 30, 57, 63
   * - VSS
     - 0 V
     - sg13g2_IOPadVss
     - 2 north, 2 south
     - 25, 31, 56, 62
   * - IOVDD
     - 3.3 V
     - sg13g2_IOPadIOVdd (VDDIO)
     - 1 on each side
     - 11, 26, 44, 61
   * - IOVSS
     - 0 V
     - sg13g2_IOPadIOVss (VSSIO)
     - 1 on each side
     - 13, 29, 42, 58

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - signal
     - VDD, VSS
     - VDDIO, VSSIO
   * - west
     - 22
     - 20
     - 0, 0
     - 1, 1
   * - south
     - 10
     - 4
     - 2, 2
     - 1, 1
   * - east
     - 22
     - 20
     - 0, 0
     - 1, 1
   * - north
     - 10
     - 4
     - 2, 2
     - 1, 1

The counts follow the pad list of ``doc/floorplan.rst`` (Pad list) and
``pad_order`` in ``flow/settings.tcl``, which the floorplan check
(``scripts/check_floorplan.py``) holds to each other. The 26 inputs use
sg13g2_IOPadIn and the 22 outputs sg13g2_IOPadOut16mA, which drives 16 mA.
Every output drives the board load of 8 pF (``doc/interface.rst``, Pins).
That load is above the output pad's Liberty capacitance limit of 2.1 pF but
inside its delay tables, which reach 15 pF, and the constraints assume input
edges of 0.2 to 0.8 ns at the pins (``doc/timing.rst``, Board).

Every pad cell has a bond pad (bondpad_70x70, 70 x 70 um) in front of it,
between the 70 um seal-ring offset and the pad. The bond pad carries metal
from Metal2 to TopMetal2 (``flow/pads.tcl``). The abstract draws each signal
pin on Metal5 over its bond pad and each supply pin on TopMetal2. The
netlist keeps the bond pads, pad corners and I/O fillers as instances, and
``views/bondpad_70x70.v`` models the bond pad, which has no function. The
netlist's ports are the 48 signal pins. It has no supply ports, and its
supply pads appear without connections (run r41). Sign-off's DRC of run r41
notes 778 markers of the kit's Pad.fR rules where a bond pad meets its pad
cell, inside the kit's cells, and does not count them.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - direction, side, lead
     - period
     - notes
   * - core_clk
     - in, north, 60
     - 7.299 ns (137 MHz), 40 ns (25 MHz) in shift
     - decoder clock
   * - rx_clk
     - in, west, 12
     - 10 ns (100 MHz)
     - from the read channel, duty cycle 45% to 55%
   * - tx_clk
     - out, east, 43
     - that of rx_clk
     - rx_clk forwarded to the formatter, core_clk in shift
   * - spi_sclk
     - in, south, 23
     - 50 ns (20 MHz)
     - runs only inside an SPI frame

core_clk, rx_clk and spi_sclk are asynchronous to each other, and tx_clk is
synchronous to rx_clk. Every crossing between them ends on a two-stage
synchronizer or on data held behind a synchronized handshake
(``doc/specification.rst``, Crossings). The read channel's clock must keep
a duty cycle of 45% to 55%. The tx outputs launch on the rising edge of
rx_clk, so the duty cycle does not enter their window (see The transmit
window). The only half-cycle paths of rx_clk run from the falling-edge scan
chain heads to the first scan flops' SCD pins, and the constraints carry
the duty cycle there as 0.5 ns more uncertainty (``doc/timing.rst``,
Exceptions).

rst_n (lead 59) is active low. It asserts asynchronously everywhere and is
released through one two-stage synchronizer per clock domain
(``doc/specification.rst``, Resets). The outputs are idle from the
assertion on. After rst_n rises, a group whose rx_sog is sampled at the
fourth rising edge of rx_clk or later is accepted, and an SPI frame whose
spi_cs_n falls 3 core_clk cycles or more later is served. The SPI frame
logic stays in reset after rst_n until spi_cs_n has been seen high for at
least 3 core_clk cycles.

Soft reset (CONTROL.SOFT_RESET) resets the decode pipeline in both clock
domains with or without rx_clk edges, and the tx outputs are idle from the
first core_clk edge after the write that sets it reaches CONTROL. A group is
accepted from the 12th rx_clk edge after spi_cs_n rises at the end of the
frame that clears it. rx_clk may stop during soft reset.

Test mode and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~

test_mode (lead 64) and scan_en (lead 14) must be held low in normal
operation. With both high the chip is in scan shift
(``doc/specification.rst``, Clocks and modes). core_clk then clocks every
register at 25 MHz through the clock muxes on the rx_clk and spi_sclk
roots, which stop those two clocks, and tx_clk carries core_clk.

There are 8 chains (``doc/floorplan.rst``, Scan). Chain i shifts in on
rx_data[i] and out on tx_data[i], for i from 0 to 7. Each starts on a
falling-edge head flip-flop beside its scan input, takes its rx_clk,
spi_sclk and core_clk scan flip-flops in that order, and ends in the test
mux of the tx_data[i] pad register, which is one more stage: a chain of n
scan flip-flops shows its first bit at tx_data[i] after n + 1 core_clk
edges. The chain order is written to ``scan_chains.tsv`` in the flow's
build folder, with the role of each row. In the release layout chains 1,
3, 5 and 7 hold 1,125 scan flip-flops and the others 1,124.

In shift the tester must hold:

- test_mode and scan_en high
- rst_n high, because it reaches the flip-flops without its synchronizers
- core_clk at 25 MHz (40 ns), with the inputs driven and the outputs
  strobed within the budgets of ``doc/timing.rst`` (Port budgets), 40% of
  the period

tx_data[15:8], tx_valid, tx_sog and tx_uncorrectable are held low by the
test muxes ahead of their pad registers from the first core_clk edge in
test mode. spi_miso and irq follow the chain contents. rx_data[15:8],
rx_valid, rx_sog, spi_cs_n and spi_mosi are not used (``doc/floorplan.rst``,
Pad list), so a simulation of the chip may drive them as the read channel
and host do: the RTL's assertions rest from the rise of test_mode until
the next reset (``doc/specification.rst``, Clocks and modes). Only the
shift is constrained and timed. No capture mode has constraints, and the
hand-off carries no test patterns.

The transmit window
~~~~~~~~~~~~~~~~~~~

The formatter samples the tx outputs on the rising edge of tx_clk, and they
must change between 1.0 and 5.0 ns after that edge at the pins
(``doc/timing.rst``, Transmit window). The tx pad registers launch on the
rising edge of rx_clk, and tx_clk leaves the spine that clocks them, so
the rx_clk duty cycle (45% to 55%) does not enter the window. Sign-off of
run r54 gives +0.170 ns of output setup at the slow corner (tx_data[8])
and +0.099 ns of output hold at the fast corner (tx_data[11]), with
+2.194 and +2.781 ns at the other two checks. A board that adds skew
between tx_clk and the tx data beyond the window's limits takes it from
those margins.

Views of the last run
---------------------

``make handoff`` ran on the back end of the release run r54, a clean
checkout of commit 471530c (``6_final.odb`` with SHA-256
7f73ee3be711569a..., ``rsd_chip.gds`` 06c964a2316f85d0...), with the port
nets' treatment above (``runs/r32_handoff_port_nets.rst``,
``runs/r54_ring_space.rst``). The views, in bytes:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``rsd_chip.gds``
     - 123,689,742
   * - ``rsd_chip.lef``
     - 25,691
   * - ``rsd_chip.v``
     - 7,244,025
   * - ``rsd_chip_func.sdc``, ``rsd_chip_shift.sdc``
     - 15,485 and 709,671
   * - ``rsd_chip_slow_1p08V_125C.lib`` and ``.spef``
     - 131,140 and 64,594,124
   * - ``rsd_chip_typ_1p20V_25C.lib`` and ``.spef``
     - 129,832 and 64,594,050
   * - ``rsd_chip_fast_1p32V_m40C.lib`` and ``.spef``
     - 130,202 and 64,594,009

The shift-mode SDC is large because the timer writes the false path to the
scan flops' D pins out pin by pin. The copied GDS has the SHA-256 of the
back end's ``rsd_chip.gds``, and ``rsd_chip.v`` that of the back end's
``6_final.v``. These digests were compared by hand. The target compares
neither.

Each session logs the worst slack that its view was written from, in ns.

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - slow_1p08V_125C
     - 0.153
     - 0.128
   * - typ_1p20V_25C
     - 1.866
     - 0.152
   * - fast_1p32V_m40C
     - 2.779
     - 0.077

Sign-off of the same layout, with its own extraction, gives 0.170 and
0.117 ns at slow, 1.876 and 0.153 ns at typical and 2.781 and 0.078 ns at
fast. The worst setup at slow and fast is a tx output, and the views read
it within 0.017 ns of sign-off (0.153 against 0.170 ns at slow). Hold at
slow reads 0.011 ns better in the view. The causes were not traced. The abstract has the 48 signal pins on Metal5 over the bond pads, and
VDD, VSS, IOVDD and IOVSS on TopMetal2. Its blockages cover the die on
every layer, on Metal5 up to the seal-ring offset.

Not checked
-----------

- The copied GDS against the GDS that sign-off's DRC and LVS read. The
  target compares no digest, and with RUN other than ``main`` sign-off
  reads another back end's GDS.
- The Liberty views against flat timing of the netlist and SPEF at each
  corner. Each view was only read back by the timer.
- The SPEF against another extractor, and against sign-off's own
  parasitics beyond the nets named above, and its annotation report, which
  the target logs without judging it. The port nets without wire are
  reported there as partially unannotated (48 in runs r32 to r41).
- Whether derates and clock uncertainty of the constraints enter the arcs.
- The abstract against the GDS, in a placement or routing at a higher
  level, and whether a router reaches pins that the blockage covers.
- The written SDC files in any tool, the router included. No timing view is
  written for the shift mode.
- The netlist by simulation, proof or LVS, and its lack of supply ports in
  any tool that reads it.
- A capture mode with test_mode high and scan_en low, which no constraint
  file describes.
- Power. We did not check what power data the Liberty views carry.
