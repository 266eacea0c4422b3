# desp_valid one track further north in the final outline than in the base
set port [$final findBTerm desp_valid]
foreach pin [$port getBPins] {
  set status [$pin getPlacementStatus]
  set shapes {}
  foreach box [$pin getBoxes] {
    lappend shapes [$box getTechLayer] [list [$box xMin] [expr {[$box yMin] + 420}] [$box xMax] [expr {[$box yMax] + 420}]]
  }
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  $pin setPlacementStatus $status
  foreach {layer rect} $shapes {
    odb::dbBox_create $pin $layer {*}$rect
  }
}
