r22: bus plan from the routed layout
====================================

We measured the buses of the design plan, and five more that the layout
made long, on the routed layout of run ``main``. ``scripts/bus_plan.tcl``
reads the DEF with the kit's views for one corner, ``constraints/func.sdc``
and one SPEF, follows each bus from its source registers through its
stations to its sink, and prints one row per bus. The extraction came from
sign-off run bus_par, which ran only the parasitics step::

    taskset -c 8-10 signoff run signoff/rsd_chip.toml -j 3 --only parasitics --out build/signoff/bus_par
    make bus-plan BUS_PLAN_RUN=build/signoff/bus_par CPUS=8-10 THREADS=3

The step passed its three items ("0 of 47100 loaded nets have no or partial
parasitics") in 236 s, and ``make bus-plan`` took about two minutes for
both corners. Lines from ``build/reports/bus_plan.txt``, slow corner::

    rx input | 18 | 2677 | 1334 | pads 18 at x 314-314 y 375-2223 | input FIFO 160 at x 982-1112 y 1767-2055 | ... | 259 (162 hold) | 0.277 | 0.863
    tx output | 19 | 2265 | 1212 | ... | 203 (189 hold) | 0.329 | -0.456
    rx_clk trunk | 1 | 1645 | 705 | pad 1 at x 314-314 y 1255-1255 | east branch 1 at x 1562-1562 y 864-864 | none | Metal2 1%, Metal3 9%, Metal4 28%, Metal5 63% | 9 (0 hold) | 0.329 | 0.504

and fast corner::

    write bus | 42 | 1599 | 1024 | ... | 291 (182 hold) | 4.767 | 0.070
    tx output | 19 | 2265 | 1212 | ... | 203 (189 hold) | -0.233 | 0.609

The table in ``doc/floorplan.rst`` (Bus plan) keeps the 13 buses over
500 um. Against the plan:

.. list-table::
   :header-rows: 1

   * - bus
     - planned route
     - as routed in main
   * - rx input
     - pad flop at each pad, Metal2 and Metal3 in the west band
     - pad flop at each pad, input FIFO north of the column, Metal5 the
       largest share (34%), 259 repeaters
   * - write bus
     - station at each west mouth, Metal3 in the channel
     - stations along the whole channel, Metal3 the largest share (28%)
   * - read bus
     - Metal3 in the channel, merge station at the east mouths
     - merge station east of the column, Metal4 28% and Metal3 27%
   * - rx_clk trunk
     - channel 1 on Metal3, or Metal5 over the column
     - channel 1 on Metal5 (63% of its wire)
   * - status
     - south band
     - register file in the south-east, sources in the east band

We did not run the target on sign-off run rsd_chip. Its SPEFs were written
while we worked and differ from bus_par's only in their ``*DATE`` line, but
its report, which the target needs to match the DEF, did not yet exist, and
``make bus-plan`` on that folder failed with::

    bus-plan: build/signoff/rsd_chip/report.json is missing

Given a run folder that held the report but no SPEF, it failed with::

    bus-plan: no single slow_1p08V_125C.spef under /tmp/bus_no_spef

Every slack is an estimate, since the kit's OpenRCX rules have one typical
corner, which the sign-off scales to the slow and fast SPEFs. Shift mode
was not timed. The tx window misses hold at slow (-0.456 ns) and setup at
fast (-0.233 ns), as the layout's own report shows too. The register read
bus (373 um) carries 45 hold buffers on paths whose hold ``func.sdc`` cuts,
which we did not look into.
