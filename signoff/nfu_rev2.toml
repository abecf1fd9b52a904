# Sines-NFU hard macro, release 1.4: sign-off configuration

include = ["signoff/nfu.limits.toml", "signoff/nfu_bumps.toml", "signoff/nfu_settings.toml"]
design = "eco/design2.json"
patience = 4

[files]
synth = "build/nfu_rev2/1_synth.v"
odb = "build/nfu_rev2/final.odb"
gds = "build/nfu_rev2/final.gds"

# A metal-only change of release 1.3's final layout
[frozen]
start = "build/nfu_rev/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the pass-through's valid gates take their reset inputs off the reset, a change of pins alone, and the changed nets are routed on M2 to M4, so every cell, the clock tree, the pins and every layer above M4 stay release 1.3's"
