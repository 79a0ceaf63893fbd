# MACRO CLOCK PINS
# A leaf buffer of the ungated core tree is one that drives flops, clock gates aside.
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
      set drives_flops 0
      foreach load [[$output getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isSequential] && ![regexp {^ICG} [$master getName]]} {
          set drives_flops 1
        }
      }
      if {$drives_flops} {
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

# Each memory gets a clock buffer of its own beside its clock pin, fed from the input net of the nearest
# leaf buffer. The long wire then hangs on a net driven by a BUFx12 one level up, and no flop's leaf net
# carries it. The memory clocks at about the flops' latency, and repair adds the hold its inputs need.
set clock_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set placed_buffers [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  if {![dict exists $placed_buffers $inst_name]} {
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
    set feed_net [[$best findITerm A] getNet]
    set buffer_name "clkbuf_macro_[string map {. _} $inst_name]"
    set clock_buffer [odb::dbInst_create $block $clock_buffer_master $buffer_name]
    set macro_box [$macro getBBox]
    set macro_middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    set buffer_x [expr {$pin_x > $macro_middle ? [$macro_box xMax] + 2000 : [$macro_box xMin] - 3000}]
    $clock_buffer setLocation $buffer_x $pin_y
    $clock_buffer setPlacementStatus PLACED
    [$clock_buffer findITerm A] connect $feed_net
    set macro_net [odb::dbNet_create $block "${buffer_name}_net"]
    $macro_net setSigType CLOCK
    [$clock_buffer findITerm Y] connect $macro_net
    dict set placed_buffers $inst_name $macro_net
    puts [format "cts_post: %s fed from %s (%.1f um from leaf buffer %s)" $buffer_name [$feed_net getName] \
      [expr {$best_distance / 1000.0}] [$best getName]]
  }
  $iterm connect [dict get $placed_buffers $inst_name]
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
source flow/clock_balance.tcl
repair_timing_helper
detailed_placement
# Repair buffers come without supply connections.
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
