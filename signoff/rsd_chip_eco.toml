include = ["signoff/rsd_chip.limits.toml", "signoff/rsd_chip.common.toml"]
design = "build/eco/design.json"

# RELEASE 1.5
# Release 1.4's layout with the metal ECO. The netlist to compare it with is
# the patched RTL's own synthesis.
[files]
synth = "build/eco/synth/rsd_chip.v"
def = "build/backend/eco/6_final.def"
gds = "build/backend/eco/rsd_chip.gds"

# METAL ONLY
# Against release 1.4's final layout: the same cells in the same places,
# fill included, the same ports, pins, outline and clock trees, and the
# grid's top layers untouched. The change rewires spare cells on Metal1 to
# Metal5 and their vias, which are left free.
[frozen]
start = "build/backend/main/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 changes INT_STATUS under soft reset and the ID in metal alone, on release 1.4's spare cells"
