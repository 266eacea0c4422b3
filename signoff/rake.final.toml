# final outline, implemented again from the routed base, signed off with -D variant=final
name = "rake-final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/final/6_final.odb"
gds = "build/final/6_final.gds"

# Placement, clock tree and routing are redone in the final core, so the netlist, clock tree,
# placement, layers and outline are left out. Registers, gates, clock gates and spare cells
# keep their names, and every pin keeps its shapes. The supply pins need no exception: the
# check reports no change on VDD and VSS, and fails an exception that matches no change.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order"]

# final die, 2,292.00 x 1,254.96 um, rounded up to whole square microns as the base's goal is
[[goal]]
figure = "die_area_um2"
max = 2876369
