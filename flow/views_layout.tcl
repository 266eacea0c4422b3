source flow/views_open.tcl
read_db $env(VIEWS_DATABASE)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $views/abstract.lef.raw

# what the abstract's fix-up needs: routing pitches and the cell pins on each port's net
set out [open $views/abstract_pins.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "pitch [$layer getName] [expr {[$layer getPitch] / double([$block getDefUnits])}]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  puts $out "pin [$bterm getName] [$bterm getIoType] [$net getSigType] $cells"
}
close $out

write_verilog $views/rake.v
write_verilog -include_pwr_gnd $views/rake_pg.v

# The routed stages' extraction (read_routed_parasitics): the kit's rules, with the
# capacitance raised 12% at the slow corner and lowered 12% at the fast one. adjust_rc
# scales by its factor over the one given before, also on a new extraction, so every
# corner is set from one extraction with its own factor. (Extracting again for the fast
# corner after the slow one's 1.12, as the routed stages do, leaves 0.88 / 1.12.)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $views/rake_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/rake_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/rake_fast.spef
