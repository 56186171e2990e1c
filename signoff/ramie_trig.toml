include = ["signoff/ramie.limits.toml", "signoff/ramie_common.toml"]
name = "ramie-trig"
design = "build/trig/src/design.json"

# ECO 1's database, and the copy and database of the metal-only trigger ECO
[vars]
clip = "build/clip"
trig = "build/trig"

[files]
synth = "$trig/synth.v"
odb = "$trig/final.odb"
gds = "$trig/final.gds"

# Only Metal1 to Metal4 and their vias may change. The new logic is made of spare cells
# that the base already holds, so the cells, their places and the fill stay as they are.
[frozen]
start = "$clip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "ECO 2 adds CONTROL.TRIG_FALLING in metal alone on ECO 1's final database, whose base masks are taken as made"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change connects 96 nets in the trial on clip-15: the nets of the 40 spare gates and
# the spare register, the nets where they meet the base, the spare tie nets that lose
# loads and the nets of the 17 dead gates and their ties. The routing session let 4 held
# nets go beside spare pins, and sign-off counted 117 nets rerouted in all. A quarter more
# is allowed for another draw of spares.
[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "power_mw"
max = 24.5

[[goal]]
figure = "cell_area_um2"
max = 801000
