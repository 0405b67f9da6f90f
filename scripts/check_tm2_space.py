#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR).

The kit's design rules recommend a space of at least 5.0 um between two
TopMetal2 lines where at least one of them is wider than 5.0 um and they
run side by side for more than 50.0 um (outside inductor regions). The
sign-off DRC runs the kit's KLayout deck with its recommended rules, this
one among them, but the deck marks only a narrow line beside a wide one,
not two wide lines side by side (tests/cases/tm2_space_lines.py holds both
kinds), so this check measures the rule itself.

Method: every pair of TopMetal2 edges that face each other across a space
of less than 5.0 um, with a projection of more than 50.0 um, is taken from
the merged drawn layer without the inductor regions. A pair breaks the
rule when, on either side, the metal behind its edge is wider than 5.0 um
over more than 50.0 um of the run. The width is read from the layer
opened by 2.5 um less than half of 5.0 um on each side: what is left of
it after an opening by 2.5 um is wider than 5.0 um.

Each broken pair is a FAIL line with its middle in um, the place that a
marker of the rule gives. The check fails on any FAIL, on a GDS with no
TopMetal2 or no single top cell.
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE = 5.0        # um
WIDTH = 5.0        # um: a line wider than this
RUN = 50.0         # um: a parallel run longer than this
PROBE = 0.005      # um: depth of the strip behind an edge


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds}: {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(TOPMETAL2).merged() - region(INDUCTOR)
    if metal.is_empty():
        sys.exit(f"FAIL {args.gds}: no TopMetal2 in {top.name}")
    half = round(WIDTH / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal

    space = round(SPACE / dbu)
    run = round(RUN / dbu)
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run + 1, None)

    def wide_run(edge):
        # The strip just behind the edge on its metal side, and how much of
        # its length lies on metal wider than WIDTH.
        depth = round(PROBE / dbu)
        d = edge.d()
        length = edge.length()
        if length == 0:
            return 0
        nx, ny = -d.y / length, d.x / length
        for sign in (1, -1):
            shift = db.Vector(round(sign * nx * depth), round(sign * ny * depth))
            strip = db.Polygon([edge.p1, edge.p2, edge.p2 + shift, edge.p1 + shift])
            probe = db.Region(strip)
            if (probe & metal).area() * 2 > probe.area():
                covered = (probe & wide).area()
                return covered / max(1, abs(shift.x) + abs(shift.y)) if probe.area() else 0
        return 0

    lines = []
    broken = 0
    for pair in pairs.each():
        runs = [wide_run(pair.first), wide_run(pair.second)]
        if max(runs) > run:
            box = pair.bbox()
            x = (box.left + box.right) / 2 * dbu
            y = (box.bottom + box.top) / 2 * dbu
            gap = pair.distance() * dbu
            lines.append(f"FAIL TM2.bR at ({x:.2f}, {y:.2f}): space {gap:.2f} um, "
                         f"wide run {max(runs) * dbu:.1f} um")
            broken += 1
    lines.append(f"TopMetal2 pairs closer than {SPACE} um over more than {RUN} um: {pairs.count()}, "
                 f"beside a line wider than {WIDTH} um: {broken}")
    lines.append("tm2 space: " + ("FAILED" if broken else "passed"))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
