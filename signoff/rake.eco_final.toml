# ECO of eco/field_good.patch on the routed final outline, signed off with
# -D variant=eco_final -D design=build/eco/design.json (make eco builds both)
name = "rake-eco-final"

[files]
synth = "build/eco/1_synth.v"
odb = "build/flow/7_eco_outline.odb"
gds = "build/flow/7_eco_outline.gds"

# metal-only, as on the base outline
[frozen]
start = "build/flow/7_final_outline.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# final die, as the final outline's goal
[[goal]]
figure = "die_area_um2"
max = 2876369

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
