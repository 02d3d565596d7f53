include = ["signoff/squilla_wbx.limits.toml", "signoff/squilla_wbx.common.toml"]
design = "build/eco1/design.json"
patience = 4

# ECO 1 on release 1.1's top: the patched RTL and bench of eco/eco1/, and the ECO stage's database
[vars]
database = "build/eco1/final.odb"

[files]
synth = "build/eco1/synth.v"
odb = "$database"
gds = "build/eco1/final.gds"
