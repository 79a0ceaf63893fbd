# MACRO CLOCK PINS
# Each memory clock pin joins the input net of the nearest leaf buffer of the core tree, one buffer ahead
# of the flops. The memories then clock slightly early, which eases the 50 ps hold at their inputs.
set block [ord::get_db_block]

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaf_buffers {}
set frontier [list [$block findNet clk]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [buffer_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set drives_sinks 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks} {
        lappend leaf_buffers $inst
      }
      lappend next [$output getNet]
    }
  }
  set frontier $next
}
if {![llength $leaf_buffers]} {
  error "cts_post: no leaf buffer found on the core clock tree"
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set input_net [[[$best findITerm A] getNet] getName]
  $iterm connect [$block findNet $input_net]
  puts [format "cts_post: %s/%s on %s (%.1f um from %s)" $inst_name $pin_name $input_net \
    [expr {$best_distance / 1000.0}] [$best getName]]
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
