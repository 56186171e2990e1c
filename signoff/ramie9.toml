include = ["signoff/ramie9.limits.toml", "signoff/ramie_common.toml"]
name = "ramie9"
design = "build/ramie9/src/design.json"

# the derivative's own build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/ramie9/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
