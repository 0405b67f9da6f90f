# METAL ONLY
# The table for a metal-only change, included by its configuration beside
# the limits and the common tables: the same cells in the same places, fill
# included, the same ports, pins, outline and clock trees, and the grid's
# top layers untouched. Spare cells are rewired on Metal1 to Metal5 and
# their vias, which are left free. start names the base release's final
# layout.
[frozen]
start = "build/backend/main/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change rewires spare cells of the base release and keeps its base layers"
