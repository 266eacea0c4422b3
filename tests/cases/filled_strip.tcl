# a buffer moved into the base's strip, and a Metal3 wire drawn across it on a new net
set strip_core [$base getCoreArea]
foreach inst [$base getInsts] {
  if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$strip_core xMin] + 100000}] [expr {[$strip_core yMax] - 3780}]
    break
  }
}
set net [odb::dbNet_create $base strip_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$base getTech] findLayer Metal3] ROUTED
$encoder addPoint 200000 [expr {[$strip_core yMax] - 20160}]
$encoder addPoint 400000 [expr {[$strip_core yMax] - 20160}]
$encoder end
