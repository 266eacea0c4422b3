# The detailed router takes the layer after a via from the layer that began the path, which
# holds for the wires it writes itself (one segment or via a path) but not for the connected
# paths that extraction writes back. Counts the vias that the router would read onto the
# wrong layer, and the nets that hold them.
proc misread_vias {} {
  set vias 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set misread 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set start [$decoder getLayer]
        set layer $start
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        set layer [expr {$layer eq $top ? $bottom : $top}]
        if {$layer ne [expr {$start eq $top ? $bottom : $top}]} {
          incr misread
        }
      }
    }
    if {$misread > 0} {
      incr vias $misread
      incr nets
    }
  }
  return [list $vias $nets]
}
