source scripts/router_wires.tcl
set database build/flow/5_6_eco.odb
if {[info exists env(WIRES_DATABASE)]} {
  set database $env(WIRES_DATABASE)
}
read_db $database
if {[info exists env(WIRES_CASE)] && $env(WIRES_CASE) ne ""} {
  source $env(WIRES_CASE)
}

lassign [misread_vias] vias nets
if {$vias > 0} {
  puts "FAIL: $database: $vias vias in $nets nets that the router would read onto the wrong layer"
  exit 1
}
puts "pass: $database: every stored wire is in the form the router reads"
