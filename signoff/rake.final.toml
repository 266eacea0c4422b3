name = "rake-final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_final_outline.odb"
gds = "build/flow/7_final_outline.gds"

# The final outline is the base's final database less the north strip, so everything but
# the die, the core and the grid in the strip is held to it. outline is left out, since
# the die and core are what the cut changes.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["VDD", "VSS"]
reason = "VDD and VSS lose their rails and via stacks in the strip, and their TopMetal1 straps, which are the supply pins, now end at the new north core edge"

# final die, 2,292.00 x 1,254.96 um, rounded up to whole square microns as the base's goal is
[[goal]]
figure = "die_area_um2"
max = 2876369
