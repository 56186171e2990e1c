include = ["signoff/ramie.limits.toml", "signoff/ramie_common.toml"]
name = "ramie-clip"
design = "build/clip/src/design.json"

# the released build, and the copy and database of the output-clip ECO
[vars]
build = "build/flow"
clip = "build/clip"

[files]
synth = "$clip/synth.v"
odb = "$clip/final.odb"
gds = "$clip/final.gds"

[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds STATUS.OUTPUT_CLIPPED by a functional ECO on the final database of the same build of the base"

# The change takes two registers and eleven gates (build/clip/reports/clip_cells.rpt), on
# 13 nets of its own. The antenna repair of the ECO's routing adds diodes on long new
# wires (one in the second trial on route-6, six on four nets in the clean build of
# route-7), and one diode for each of the change's own nets is allowed for. No start cell
# moves or goes.
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The change connects 35 nets: the new cells' own nets, the nets where they meet the
# released logic, and each new register's clock, reset, scan enable and chain nets. The
# detailed router also rips up and routes again neighbours of those wires to clear its own
# violations (26 and 44 in the two trials on route-6), and up to two for each changed net
# are allowed for.
[[goal]]
figure = "nets_rerouted"
max = 105

# power and area recovery of release 1.3: 8% and 4% below release 1.2, whose release run
# of d6df315 (signoff-clip-8) read 26.62 mW and 835,108 um2 of standard cells
[[goal]]
figure = "power_mw"
max = 24.5

[[goal]]
figure = "cell_area_um2"
max = 801000
