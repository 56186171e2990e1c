include = "signoff/ramie_common.toml"
design = "design.json"

# the flow's build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
