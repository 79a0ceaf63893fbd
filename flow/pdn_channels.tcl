# CHANNELS
# The channels in front of the code macros take no via stacks down to the rails, which would block the
# turns of the macro nets. The straps still cross them, and the rails there are fed from both sides.
# A stack is its vias from M2 to M5 and the metal pieces between them on M3 and M4.
set block [ord::get_db_block]
set channels {}
# The floorplan's only placement blockages are the channels (flow/floorplan.tcl).
foreach blockage [$block getBlockages] {
  lappend channels [$blockage getBBox]
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set level [[$via getBottomLayer] getRoutingLevel]
        set in_stack [expr {$level >= 2 && $level <= 4}]
      } else {
        set level [[$sbox getTechLayer] getRoutingLevel]
        set in_stack [expr {$level == 3 || $level == 4}]
      }
      if {!$in_stack} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $channels {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "Channels: removed $removed pieces of supply stacks to the rails"
