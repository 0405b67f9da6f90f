Integration notes
=================

Dharan-RSD (``rsd_chip``) is handed on as a set of views of the routed
chip. They are made from the database of the last back-end stage,
``build/backend/RUN/6_final.odb``, and the sealed and filled
``build/backend/RUN/rsd_chip.gds``. The back end itself is not run again.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/RUN/`` (RUN defaults
to ``main``), with a log for each session and ``times.txt`` in ``logs/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - mode
     - made by
   * - layout
     - ``rsd_chip.gds``
     - none
     - none
     - copied from the back end, seal ring and fill included
   * - abstract
     - ``rsd_chip.lef``
     - none
     - none
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``rsd_chip.v``
     - none
     - none
     - ``write_verilog`` without the core fill cells
   * - constraints
     - ``rsd_chip_func.sdc``, ``rsd_chip_shift.sdc``
     - none
     - func, shift
     - ``write_sdc -mode`` after reading ``constraints/func.sdc`` and
       ``constraints/shift.sdc``, clocks propagated
   * - parasitics
     - ``rsd_chip_<corner>.spef``
     - each of the three
     - none
     - ``extract_parasitics -pairs`` and ``write_spef``, capacitance
       scaled by corner
   * - timing
     - ``rsd_chip_<corner>.lib``
     - each of the three
     - func
     - ``write_timing_model``, cell ``rsd_chip``, library
       ``rsd_chip_<corner>``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAM has no fast view at -40 C, so the fast corner
reads its view at -55 C.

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
routing on reads the same scaled copies.

Path exceptions given with ``-to`` or ``-through`` do not enter the models,
which can make a view tighter than the chip. The views carry setup and hold
checks of rx_data[7:0] against the falling edge of rx_clk, which
``func.sdc`` cuts because they reach only the scan inputs of the chain
heads (see ``doc/timing.rst``).

Run r24
-------

``make signoff`` ran ``make handoff`` on the back end of run r24
(``6_final.odb`` with SHA-256 ad16e215c3af9dcc..., ``rsd_chip.gds``
1fcca95e9f7c6d56...). The views, in bytes:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``rsd_chip.gds``
     - 124,234,038
   * - ``rsd_chip.lef``
     - 25,691
   * - ``rsd_chip.v``
     - 7,039,664
   * - ``rsd_chip_func.sdc``, ``rsd_chip_shift.sdc``
     - 15,374 and 14,078
   * - ``rsd_chip_slow_1p08V_125C.lib`` and ``.spef``
     - 140,499 and 57,890,359
   * - ``rsd_chip_typ_1p20V_25C.lib`` and ``.spef``
     - 136,298 and 57,890,316
   * - ``rsd_chip_fast_1p32V_m40C.lib`` and ``.spef``
     - 139,548 and 57,890,401

Each session logs the worst slack that its view was written from, in ns.
The slow and fast figures equal those of the back end's ``6_final.rpt``.

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
     - wall time (s)
   * - slow_1p08V_125C
     - 0.210
     - -0.651
     - 17.5
   * - typ_1p20V_25C
     - 0.193
     - 0.186
     - 13.6
   * - fast_1p32V_m40C
     - -0.200
     - 0.100
     - 13.7

The failing slacks are the tx outputs' hold at the slow corner and their
setup at the fast one, and the views carry them as they stand. The
abstract has the 48 signal pins on Metal5 over the bond pads, and VDD, VSS,
IOVDD and IOVSS on TopMetal2. Its blockages cover the die on every layer,
on Metal5 up to the seal-ring offset.

Not checked
-----------

- The Liberty views against flat timing of the netlist and SPEF at each
  corner. Each view was only read back by the timer.
- The SPEF against another extractor or sign-off's own parasitics.
- Whether derates and clock uncertainty of the constraints enter the arcs.
- The abstract in a placement or routing at a higher level, and whether a
  router reaches pins that the blockage covers.
- The written SDC files in any other tool. The shift mode was not timed.
- The copied GDS with DRC or LVS, and the netlist by simulation or proof.
  Those checks belong to the back end and sign-off and were not run here.
- Power. We did not check what power data the Liberty views carry.
