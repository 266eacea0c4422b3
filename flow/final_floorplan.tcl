source flow/open.tcl

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::flow_dir/1_netlist.v
link_design $design_name

# The netlist was written flat, so the reader escapes the hierarchy divider in each name
# (u_regs\/_1234_). Names go back to the base's form.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    if {![$object rename [string map {"\\/" /} $name]]} {
      utl::error FLW 112 "[$object getName] cannot take its base name"
    }
    incr renamed
  }
}
utl::info FLW 113 "$renamed names given back their hierarchy divider"
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
require_clean_setup

# the base database that the netlist came from
set base_database [odb::dbDatabase_create]
odb::read_db $base_database $env(FINAL_SOURCE)
set base [[$base_database getChip] getBlock]
set dbu [$base getDbUnitsPerMicron]
set base_die [$base getDieArea]
set base_core [$base getCoreArea]
set strip ""
foreach blockage [$base getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [$base_core xMin] && [$box xMax] >= [$base_core xMax]
      && [$box yMax] >= [$base_core yMax] && [$box yMin] > [$base_core yMin]} {
    set strip $box
  }
}
if {$strip eq ""} {
  utl::error FLW 107 "no hard placement blockage spans the north edge of the base core"
}

# die and core of the base less the strip
set line [$strip yMin]
set die_top [expr {$line + [$base_die yMax] - [$base_core yMax]}]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
initialize_floorplan -site CoreSite \
  -die_area [list [um [$base_die xMin]] [um [$base_die yMin]] [um [$base_die xMax]] [um $die_top]] \
  -core_area [list [um [$base_core xMin]] [um [$base_core yMin]] [um [$base_core xMax]] [um $line]]
utl::info FLW 108 [format "final die %.2f x %.2f um, core %.2f x %.2f um" \
  [um [$base_die dx]] [um [expr {$die_top - [$base_die yMin]}]] [um [$base_core dx]] [um [expr {$line - [$base_core yMin]}]]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# signal pins exactly as in the base
set block [ord::get_db_block]
set copied 0
foreach base_port [$base getBTerms] {
  if {[$base_port getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$block findBTerm [$base_port getName]]
  if {$port eq "NULL"} {
    utl::error FLW 109 "port [$base_port getName] of the base is not in the netlist"
  }
  foreach base_pin [$base_port getBPins] {
    set pin [odb::dbBPin_create $port]
    foreach box [$base_pin getBoxes] {
      set layer [[ord::get_db_tech] findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$base_pin getPlacementStatus]
  }
  incr copied
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} {
    utl::error FLW 110 "port [$port getName] has no pin in the base"
  }
}
utl::info FLW 111 "$copied signal pins copied from the base"

# every cell under its name in the base
set unmatched 0
foreach inst [$block getInsts] {
  if {[$base findInst [$inst getName]] eq "NULL"} {
    if {[incr unmatched] <= 5} {
      puts "  [$inst getName] is not in the base"
    }
  }
}
if {$unmatched} {
  utl::error FLW 114 "$unmatched cells are not in the base under their names"
}

write_db $::flow_dir/2_1_floorplan.odb
