#!/usr/bin/env python3
# Bad input of the layer comparison: a copy of a GDS with one Activ
# rectangle added in the core, as a base-layer change would add it.
import sys

import klayout.db as db

ACTIV = (1, 0)

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.layer(*ACTIV)
box = db.DBox(900.0, 1000.0, 901.0, 1001.0)
top.shapes(index).insert(box.to_itype(layout.dbu))
layout.write(target)
print(f"layer {ACTIV[0]}/{ACTIV[1]}")
print(f"added {box} um to {top.name} in {target}")
