source flow/settings.tcl

# stage databases of the base, or of the final outline with FLOW_DIR=build/final
if {[info exists ::env(FLOW_DIR)]} {
  set ::flow_dir $::env(FLOW_DIR)
} else {
  set ::flow_dir build/flow
}

# a name in the constraints that matches nothing stops the flow
if {[info commands ::sta::sta_warn_default] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error FLW 1 "constraint matches nothing: $message"
    }
    ::sta::sta_warn_default $id $message
  }
}

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# STAGE_INPUT names another start where the final outline skips a stage of the base
proc open_stage {database {constraints ""}} {
  if {[info exists ::env(STAGE_INPUT)]} {
    set database $::env(STAGE_INPUT)
  }
  if {$constraints eq ""} {
    set constraints $::env(SDC_FILE)
  }
  read_libraries
  read_db $::flow_dir/$database.odb
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_wire_capacitance
  set_dont_use $::dont_use_cells
}

# The platform's estimates read less capacitance than sign-off's extraction of the routed
# wires (runs/07_full_signoff.rst), so repair before routing saw margin that routing took
# away. The signal wire and layer capacitances are raised by the measured ratios; the clock
# and the resistances stay as the platform gives them.
proc scale_wire_capacitance {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set number {([0-9.eE+-]+)}
  set scaled 0
  foreach line $lines {
    if {[regexp "^set_layer_rc -layer (\\S+) -resistance $number -capacitance $number" $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $::layer_capacitance_scale}]
      incr scaled
    } elseif {[regexp "^set_wire_rc -signal -resistance $number -capacitance $number" $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance $resistance \
        -capacitance [expr {$capacitance * $::wire_capacitance_scale}]
      incr scaled
    }
  }
  if {$scaled < 6} {
    utl::error FLW 3 "only $scaled wire and layer capacitances found to scale in setRC.tcl"
  }
}

# Routed timing on the same extraction as sign-off's: the kit's rules, the capacitance
# raised by 12% at the slow corner and lowered by 12% at the fast one. extract_parasitics
# alone does not annotate the timer, so each corner's SPEF is written and read back.
# adjust_rc scales a fresh extraction by its argument over the argument of its last call in
# the session (a second call at 0.88 after 1.12 gave 0.79 of nominal), so each argument is
# the wanted factor times the last one.
if {![info exists ::rc_last_argument]} {
  set ::rc_last_argument 1.0
}
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set argument [expr {$factor * $::rc_last_argument}]
    adjust_rc -cc_factor $argument -gndc_factor $argument
    set ::rc_last_argument $argument
    write_spef $::flow_dir/${name}_$corner.spef
    read_block_spef $corner $::flow_dir/${name}_$corner.spef
  }
}

# The final outline's block is flat, and its cell and net names hold the hierarchy
# divider (u_release/_36171_). read_spef splits such a name at the divider and finds no
# cell, which left 22,502 nets partly annotated in the final's first ECO round. In a flat
# block the names are escaped in the database and in a copy of the file's name map while
# it is read, and given back after.
proc escape_block_names {from to} {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first $from $name] >= 0} {
      $object rename [string map [list $from $to] $name]
    }
  }
}

proc read_block_spef {corner file} {
  if {[llength [[ord::get_db_block] getModInsts]] > 0} {
    read_spef -corner $corner $file
    return
  }
  set input [open $file]
  set text [read $input]
  close $input
  set start [string first "\n*NAME_MAP" $text]
  set end [string first "\n*PORTS" $text $start]
  if {$end < 0} {
    set end [string first "\n*D_NET" $text $start]
  }
  if {$start < 0 || $end < 0} {
    utl::error FLW 115 "no name map found in $file"
  }
  set escaped $file.escaped
  set output [open $escaped w]
  puts -nonewline $output [string range $text 0 $start]
  puts -nonewline $output [string map {/ \\/} [string range $text [expr {$start + 1}] $end]]
  puts -nonewline $output [string range $text [expr {$end + 1}] end]
  close $output
  unset text
  escape_block_names / \\/
  read_spef -corner $corner $escaped
  escape_block_names \\/ /
  file delete $escaped
}

# repair_timing can string dozens of rebuffer cells, one after another, on a path and
# then stop on it (run 09: 30 in series on the weight's field path, -0.83 ns). Every such
# cell that is fed by another through a net with no other load is taken out, and its loads
# join its input net. The edits are made in the database, since remove_buffers does not
# find names with escaped brackets.
proc remove_rebuffer_chains {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output_pin [$inst findITerm X]
    set output [$output_pin getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads 0
    set fed 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set fed [string match *rebuffer* [[$iterm getInst] getName]]
      } else {
        incr loads
      }
    }
    if {!$fed || $loads != 1 || [llength [$input getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {$iterm ne $output_pin} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 86 "$removed chained rebuffer cells removed"
}

proc require_clean_setup {} {
  if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
  }
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Foot of the base's north strip, a hard blockage over the core's width up to its north
# edge, or the core's north edge where there is none (the final outline), in database units.
# SRAMs and spare tiles end there.
proc sram_line {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set line [$core yMax]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]
        && [$box yMax] >= [$core yMax] && [$box yMin] > [$core yMin]} {
      set line [expr {min($line, [$box yMin])}]
    }
  }
  return $line
}
