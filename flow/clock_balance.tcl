# CLOCK GROUPS
# The tree builder balances the gated groups against each other only coarsely, so each gate
# that clocks its flops early gets delay buffers ahead of its clock pin.
set block [ord::get_db_block]
set balance_buffer BUFx12_ASAP7_75t_L
set balance_step_ps 25.0
set balance_tolerance_ps 12.0

source flow/clock_groups.tcl

# The ungated flops of a clock hang on one buffer chain from its port. Delay goes ahead of its first buffer.
proc trunk_head {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set heads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [[$inst findITerm Y] getNet]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [ungated_below $output]} {
      lappend heads $iterm
    }
  }
  if {[llength $heads] != 1} {
    error "clock_balance: the ungated flops of $port_name hang on [llength $heads] buffers at the port, not one"
  }
  return [lindex $heads 0]
}

proc ungated_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      continue
    }
    # Dummy loads of the tree have no output net.
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [ungated_below $output]} {
      return 1
    }
  }
  return 0
}

proc report_spread {label groups} {
  set low 1e9
  set high -1e9
  dict for {group arrivals} $groups {
    foreach arrival $arrivals {
      if {$arrival < $low} {
        set low $arrival
      }
      if {$arrival > $high} {
        set high $arrival
      }
    }
  }
  puts [format "clock_balance: %s, %d groups, flop arrivals %.1f to %.1f ps" $label [dict size $groups] $low $high]
}

# DELAY AHEAD OF EARLY GATES
set inserted 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set groups [clock_groups]
  report_spread "pass $pass" $groups
  # Each clock's target is the latest group mean of the first pass, kept for the second.
  if {$pass == 1} {
    set targets [dict create]
    dict for {group arrivals} $groups {
      lassign $group kind name
      set port [expr {$kind eq "gate" ? [gate_port $name] : $name}]
      set mean [group_mean $arrivals]
      if {![dict exists $targets $port] || $mean > [dict get $targets $port]} {
        dict set targets $port $mean
      }
    }
    dict for {port target} $targets {
      puts [format "clock_balance: %s target %.1f ps" $port $target]
    }
  }

  set added 0
  dict for {group arrivals} $groups {
    lassign $group kind name
    set port [expr {$kind eq "gate" ? [gate_port $name] : $name}]
    set deficit [expr {[dict get $targets $port] - [group_mean $arrivals]}]
    if {$deficit <= $balance_tolerance_ps} {
      continue
    }
    set count [expr {int(floor($deficit / $balance_step_ps + 0.5))}]
    if {$count < 1} {
      continue
    }
    if {$kind eq "gate"} {
      set load_iterm [[$block findInst $name] findITerm CLK]
    } else {
      set load_iterm [trunk_head $name]
    }
    lassign [[$load_iterm getInst] getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set load_pin [get_pins [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]]
      insert_buffer -buffer_cell $balance_buffer -load_pins $load_pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name "clkbal_$inserted" -net_name "clkbal_net_$inserted"
      # The new buffer drives the load pin, and its input is the next load.
      set buffer ""
      foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match clkbal_* [$buffer getName]]} {
        error "clock_balance: no buffer inserted ahead of [$load_iterm getName]"
      }
      set load_iterm [$buffer findITerm A]
      incr inserted
      incr added
    }
  }
  puts "clock_balance: pass $pass added $added buffers"
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_spread "balanced" [clock_groups]
puts "clock_balance: $inserted buffers ahead of clock gates"
