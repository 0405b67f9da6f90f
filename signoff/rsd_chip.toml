include = ["signoff/rsd_chip.limits.toml", "signoff/rsd_chip.common.toml"]
design = "design.json"

# LAYOUT
[files]
synth = "build/flow/main/1_synth/rsd_chip.v"
def = "build/backend/main/6_final.def"
gds = "build/backend/main/rsd_chip.gds"
