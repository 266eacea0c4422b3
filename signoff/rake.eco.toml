# ECO of eco/field_good.patch on the routed base database of commit ec76c18, where make eco
# builds both and the sign-off runs with -D variant=eco -D design=build/eco/design.json
name = "rake-eco"

[files]
synth = "build/eco/1_synth.v"
odb = "build/flow/6_eco.odb"
gds = "build/flow/6_eco.gds"

# metal-only: the spare NAND2 and INV that take the new term are placed already, so every cell
# keeps its place and the wires alone change
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
