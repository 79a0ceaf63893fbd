# CLOCK-SKEW STAGE ON THE ROUTED DATABASE
# After the threshold-voltage stage (flow/eco_vt.tcl), the setup misses that are left come from clock
# skew between branches of the tree, not from the data paths, whose cells that stage has already made
# fast. Run r31's worst path at SS lost 72 ps to skew: its launch clock came through eight delay buffers
# of the balancing, and its capture clock through a clock gate's branch that arrives earlier. This stage
# moves arrivals with the flavours of the cells themselves, so that no net is routed again:
# - a clock cell that only the launch side of a failing path passes through goes to a faster flavour,
#   one that only the capture side passes through to a slower one (R, L and SL share one layout);
# - the launching register goes to a faster flavour (a shorter clock-to-output), the capturing one too (a
#   shorter setup time);
# - a register that drives a pin over its slew limit goes to a faster flavour.
# A swap moves the arrival of every register below the cell, so each one is judged on the whole block,
# timed on the parasitics that the sign-off command extracted from the routed database (ECO_PARASITICS):
# it is kept only if the worst setup path does not get worse, the sum of the failing endpoints' setup
# slack gains, the worst hold path keeps min(its value before, skew_hold_floor), and no pin more is over
# its slew limit. Otherwise it is undone, and the undo must give back the figures seen before it.
# The figures come from the timer's paths (find_timing_paths), since its summary figures drift when
# cells are swapped (see flow/eco_vt.tcl). Every kept swap is listed in the stage's report.
# ECO_INPUT names the input database in the results folder; the stage writes 5_4_skew.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $::env(ECO_PARASITICS)/$file]} {
    error "eco_skew: $::env(ECO_PARASITICS)/$file is missing"
  }
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file
}

# The worst hold path may fall to this (ps), or stay where it was if that is lower.
set skew_hold_floor 10.0
# At most this many failing endpoints are read in a pass.
set skew_paths 200
set skew_minutes [expr {[info exists ::env(SKEW_MINUTES)] ? $::env(SKEW_MINUTES) : 60}]
set skew_deadline [expr {[clock seconds] + 60 * $skew_minutes}]
set skew_report_file $::env(REPORTS_DIR)/5_4_skew.txt

# FIGURES OF THE WHOLE BLOCK
proc skew_worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "eco_skew: no $kind path to report"
  }
  return [get_property [lindex $paths 0] slack]
}
# Failing setup endpoints: {count sum-of-slack}.
proc skew_failing {} {
  set count 0
  set sum 0.0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set sum [expr {$sum + [get_property $path slack]}]
    incr count
  }
  return [list $count $sum]
}
proc skew_state {} {
  lassign [skew_failing] count sum
  return [dict create setup [skew_worst max] hold [skew_worst min] count $count sum $sum \
    slew [sta::max_slew_violation_count]]
}
proc skew_format {state} {
  return [format "worst setup path %.2f ps, %d failing endpoints summing %.2f ps, worst hold path %.2f ps, slew violations %d" \
    [dict get $state setup] [dict get $state count] [dict get $state sum] [dict get $state hold] [dict get $state slew]]
}

# CELLS
# The flavour of a cell as {base flavour}, or "" for memories, taps, fill and cells without flavours.
proc skew_flavour {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return ""
  }
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return [list $base $flavour]
  }
  return ""
}
set skew_faster {R L L SL}
set skew_slower {SL L L R}

# Cells as the project's SLVT check counts them: no memories, taps, fill or decaps. The project's limit
# is 28%; the stage keeps under 26%, as the threshold-voltage stage does.
set skew_cells 0
set skew_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr skew_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr skew_slvt
  }
}
set skew_slvt_limit 0.26

# The register's clock pin.
proc skew_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}
# The clock cells from the root to a register's clock pin, root first: buffers and clock gates, each
# followed back through its input A or CLK.
proc skew_clock_cells {inst} {
  set cells {}
  set iterm [skew_clock_pin $inst]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[lsearch -exact $cells $cell] >= 0} {
      error "eco_skew: the clock path of [$inst getName] loops at [$cell getName]"
    }
    lappend cells $cell
    set iterm NULL
    foreach input [$cell getITerms] {
      if {[[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
        break
      }
    }
  }
  return [lreverse $cells]
}

# The highest slew (ps) at the pins that a cell drives. Signoff's clock slew limit is 60 ps at TT, and the
# stage keeps the clock pins below a cell under skew_clock_slew at SS, or where they were if higher.
set skew_clock_slew 40.0
proc skew_load_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# One trial: the swap is kept if the block's figures allow it (see the head of this file).
set skew_kept {}
set skew_state [skew_state]
# goal: setup (the failing endpoints' sum must gain) or slew (a pin fewer must be over its limit, and the
# sum must not fall).
proc skew_try {inst to_flavour goal why} {
  global skew_state skew_kept skew_slvt skew_slvt_limit skew_cells skew_hold_floor
  lassign [skew_flavour $inst] base from_flavour
  if {$from_flavour eq $to_flavour} {
    return 0
  }
  set new_master [[ord::get_db] findMaster ${base}_ASAP7_75t_$to_flavour]
  if {$new_master eq "NULL"} {
    return 0
  }
  if {$to_flavour eq "SL" && $skew_slvt + 1 > $skew_slvt_limit * $skew_cells} {
    return 0
  }
  set old_master [$inst getMaster]
  set load_slew [skew_load_slew $inst]
  $inst swapMaster $new_master
  set after [skew_state]
  set before $skew_state
  if {$goal eq "setup"} {
    set gains [expr {[dict get $after sum] > [dict get $before sum] + 0.1 &&
                     [dict get $after slew] <= [dict get $before slew]}]
  } else {
    set gains [expr {[dict get $after slew] < [dict get $before slew] &&
                     [dict get $after sum] >= [dict get $before sum] - 0.01}]
  }
  set kept [expr {$gains && [skew_load_slew $inst] <= max($load_slew, $::skew_clock_slew) + 0.01 &&
                  [dict get $after setup] >= [dict get $before setup] - 0.01 &&
                  [dict get $after hold] >= min([dict get $before hold], $skew_hold_floor) - 0.01}]
  if {$kept} {
    if {$to_flavour eq "SL"} {
      incr skew_slvt
    } elseif {$from_flavour eq "SL"} {
      incr skew_slvt -1
    }
    set skew_state $after
    lappend skew_kept [list [$inst getName] [$old_master getName] [$new_master getName] $why $after]
    puts "eco_skew: [$inst getName] [$old_master getName] -> [$new_master getName] ($why): [skew_format $after]"
    return 1
  }
  $inst swapMaster $old_master
  set back_setup [skew_worst max]
  lassign [skew_failing] back_count back_sum
  if {abs($back_setup - [dict get $before setup]) > 0.01 || $back_count != [dict get $before count] ||
      abs($back_sum - [dict get $before sum]) > 0.05} {
    error "eco_skew: [$inst getName] swapped back to [$old_master getName], but the block reads\
      $back_setup ps worst and $back_count failing summing $back_sum ps against [skew_format $before]"
  }
  return 0
}

puts "eco_skew: before: [skew_format $skew_state]"
set start_state $skew_state
set pass 0
set tried [dict create]
while {[clock seconds] < $skew_deadline} {
  incr pass
  set changed 0
  # CANDIDATES
  # Read before any swap, since a swap invalidates the timer's path objects. For each failing endpoint,
  # worst first: the two registers, then the clock cells of each side below the point where the sides
  # part, nearest the register first (they clock the fewest other registers).
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count $skew_paths \
                  -endpoint_path_count 1 -sort_by_slack] {
    set startpoint [get_property $path startpoint]
    set endpoint [get_property $path endpoint]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set capture_clock [skew_clock_cells $capture]
    if {[$startpoint is_top_level_port]} {
      set launch NULL
      set launch_clock {}
    } else {
      set launch [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]
      set launch_clock [skew_clock_cells $launch]
    }
    set common 0
    while {$common < [llength $launch_clock] && $common < [llength $capture_clock] &&
           [lindex $launch_clock $common] eq [lindex $capture_clock $common]} {
      incr common
    }
    if {$launch ne "NULL"} {
      lappend candidates [list $launch faster setup "launches [get_full_name $endpoint]"]
    }
    lappend candidates [list $capture faster setup "captures [get_full_name $endpoint]"]
    foreach cell [lreverse [lrange $launch_clock $common end]] {
      lappend candidates [list $cell faster setup "launch clock of [get_full_name $endpoint]"]
    }
    foreach cell [lreverse [lrange $capture_clock $common end]] {
      lappend candidates [list $cell slower setup "capture clock of [get_full_name $endpoint]"]
    }
  }
  # Registers that drive a pin over its slew limit.
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      if {[get_ports -quiet [lindex $line 0]] ne ""} {
        continue
      }
      error "eco_skew: no pin for the slew report's line: $line"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$inst getMaster] isSequential]} {
        lappend candidates [list $inst faster slew "drives [get_full_name $pin] over its slew limit"]
      }
    }
  }
  # TRIALS
  foreach candidate $candidates {
    if {[clock seconds] > $skew_deadline} {
      break
    }
    lassign $candidate inst direction goal why
    set flavour [skew_flavour $inst]
    if {$flavour eq ""} {
      continue
    }
    set steps [expr {$direction eq "faster" ? $skew_faster : $skew_slower}]
    if {![dict exists $steps [lindex $flavour 1]]} {
      continue
    }
    set to [dict get $steps [lindex $flavour 1]]
    set key "[$inst getName] $to"
    if {[dict exists $tried $key]} {
      continue
    }
    dict set tried $key 1
    if {[skew_try $inst $to $goal $why]} {
      incr changed
    }
  }
  puts "eco_skew: pass $pass, $changed swaps kept: [skew_format $skew_state]"
  if {$changed == 0} {
    break
  }
  # A cell swapped in this pass may be tried again in the next, from its new flavour.
  set tried [dict create]
}

set report [open $skew_report_file w]
puts $report "Clock-skew stage (flow/eco_skew.tcl) on $::env(ECO_INPUT), timed on $::env(ECO_PARASITICS)"
puts $report "before: [skew_format $start_state]"
puts $report "after:  [skew_format $skew_state]"
puts $report [format "%d swaps kept; SLVT %d of %d cells (%.2f%%)" [llength $skew_kept] $skew_slvt $skew_cells \
  [expr {100.0 * $skew_slvt / $skew_cells}]]
foreach swap $skew_kept {
  lassign $swap name from to why state
  puts $report "$name $from -> $to ($why): [skew_format $state]"
}
close $report
puts "eco_skew: [llength $skew_kept] swaps kept, after: [skew_format $skew_state]"

# Every swap keeps its cell's place and wires.
orfs_write_db $::env(RESULTS_DIR)/5_4_skew.odb
