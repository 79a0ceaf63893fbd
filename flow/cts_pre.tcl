# CLOCK WIRES
# Clock nets route on M5 and above. The platform's clock estimate (51 ohm/um) is for the lower layers,
# so the tree is sized with the M5 values instead.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the seven memories on a tree of their own, clocked well before the flops.
# Their clock pins leave the net here and are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

set macro_count [llength [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]]
if {$macro_count != 7} {
  error "cts_pre: found clock pins on $macro_count memories, expected 7"
}
puts "cts_pre: [llength $::macro_clock_pins] memory clock pins taken off the tree"
