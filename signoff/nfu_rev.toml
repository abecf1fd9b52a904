# Sines-NFU hard macro, revision 2 of the register map: sign-off configuration

include = ["signoff/nfu.limits.toml", "signoff/nfu_bumps.toml", "signoff/nfu_settings.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/nfu_rev/1_synth.v"
odb = "build/nfu_rev/final.odb"
gds = "build/nfu_rev/final.gds"

# A metal-only change of release 1.2's final layout
[frozen]
start = "build/nfu/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the revision wires spare cells and routes its changed nets on M2 to M4 alone, and keeps every cell, the clock tree, the pins and every layer above M4"
