include = ["signoff/ramie.limits.toml", "signoff/ramie_common.toml"]
design = "design.json"

# the flow's build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# power and area recovery of release 1.3: 8% and 4% below release 1.2, whose release run
# of d6df315 (signoff-8) read 26.59 mW and 834,842 um2 of standard cells
[[goal]]
figure = "power_mw"
max = 24.5

[[goal]]
figure = "cell_area_um2"
max = 801000
