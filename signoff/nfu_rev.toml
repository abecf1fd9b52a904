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
layers = ["V1", "M2", "V2", "M3", "V3", "M4"]
reason = "the revision wires spare cells on the via and metal layers up to M4 that the changed nets used, and keeps every cell, the clock tree and the pins"
