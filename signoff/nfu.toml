# Sines-NFU hard macro, sign-off configuration

include = ["signoff/nfu.limits.toml", "signoff/nfu_bumps.toml", "signoff/nfu_settings.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/nfu/1_synth.v"
odb = "build/nfu/final.odb"
gds = "build/nfu/final.gds"
