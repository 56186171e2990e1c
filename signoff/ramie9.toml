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

# route-18's figures by unit (signoff-18's 24.294 mW and 792,739 um2) scaled to three lanes,
# nine reflectors and the branched trunk, about 1% above the estimate as in the base
# (derivation in the plan, Nine-reflector derivative, Goals)
[[goal]]
figure = "power_mw"
max = 31.3

[[goal]]
figure = "cell_area_um2"
max = 1095000
