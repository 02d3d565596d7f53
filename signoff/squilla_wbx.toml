include = ["signoff/squilla_wbx.limits.toml", "signoff/squilla_wbx.common.toml"]
# The release's RTL and bench with the patches of eco/eco1/ and eco/eco2/ (make sources)
design = "build/sources/design.json"
patience = 4

# An earlier database can stand in for the final one, with -D database=build/top/3_place.odb
[vars]
database = "build/top/final.odb"

[files]
synth = "build/top/synth.v"
odb = "$database"
gds = "build/top/final.gds"

