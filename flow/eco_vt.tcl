# THRESHOLD-VOLTAGE STAGE ON THE ROUTED DATABASE
# The last round of the routed-database stage (flow/eco.tcl) leaves setup, hold and slew misses. The
# flavours of a cell (R, L and SL) share one layout, so swapping among them keeps every wire and needs no
# routing: this stage only swaps flavours, timed on the parasitics that the sign-off command extracted
# from its input (ECO_PARASITICS), and writes 5_4_vt.odb.
# - setup: on each failing path at SS, a cell goes to a faster flavour (R to L, L to SL) if the path's
#   endpoint gains and the hold slack at the cell's outputs stays above min(its value before, 10 ps);
# - hold: on each failing path, a cell of the data path goes to a slower flavour (SL to L, L to R) if the
#   endpoint's hold slack gains and the setup slack at its outputs stays above min(before, 10 ps);
# - slew: the driver of a pin over its slew limit goes to a faster flavour if the pin's slew falls, under
#   the same guards.
# Registers, memories, clock gates and every cell that a clock reaches as a clock (the tree's buffers and
# the tree builder's dummy loads) stay as they are. The SLVT share stays under vt_slvt_limit of the cells
# (the project's limit is 28%).
# XOR2, XNOR2 and HAxp5 cells stay as they are too, as a precaution: the platform's fast-corner RVT library
# (250407) lacks timing arcs of theirs that the slow-corner library has (STA-1111).
# The timer's summary figures (worst_slack, total_negative_slack) drift during the stage, while its paths do
# not: after one pass on run r19's routed database (1,153 swaps) worst_slack read -855.0 ps, where the
# worst path that report_checks and find_timing_paths gave read -120.08 ps, as a fresh timing of the
# written database on the same parasitics did (-120.08 ps). With XOR2, XNOR2 and HAxp5 cells allowed, an
# earlier pass read -1,106 ps against -120.1 ps. The stage's figures therefore come from its paths, and it
# reports no total.
# No parasitic estimate is made: a swap changes no net, so every net keeps sign-off's figures. A probe on
# run r19's routed database swapped the last cell of the worst path from R to L and back, with odb and with
# replace_cell: setup went from -165.96 ps to -145.73 ps and back to -165.96 ps exactly, and the net's
# wire capacitance stayed at sign-off's 40.241 fF. Every revert here is checked the same way.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $::env(ECO_PARASITICS)/$file]} {
    error "eco_vt: $::env(ECO_PARASITICS)/$file is missing"
  }
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file
}

set vt_slvt_limit 0.26
# A swap may take the other kind of slack at the cell's outputs down to this margin (ps), no further.
set vt_other_margin 10.0
# Run r21's fourth pass still made 65 swaps.
set vt_passes 8
set vt_paths 600
# The stage stops taking new paths after vt_minutes.
set vt_minutes [expr {[info exists ::env(VT_MINUTES)] ? $::env(VT_MINUTES) : 45}]
set vt_deadline [expr {[clock seconds] + 60 * $vt_minutes}]

proc vt_worst_path {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "eco_vt: no $kind path to report"
  }
  return [get_property [lindex $paths 0] slack]
}
proc vt_report {label} {
  puts [format "eco_vt: %s: worst setup path %.2f ps, worst hold path %.2f ps, slew violations %d" $label \
    [vt_worst_path max] [vt_worst_path min] [sta::max_slew_violation_count]]
}

# Pins over their slew limit, from the timer's own report.
proc vt_slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} {
        if {[get_ports -quiet [lindex $line 0]] ne ""} {
          continue
        }
        error "eco_vt: no pin for the slew report's line: $line"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Cells that a clock reaches as a clock, by the timer.
set vt_clocked [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      dict set vt_clocked [$inst getName] 1
      break
    }
  }
}
puts "eco_vt: [dict size $vt_clocked] cells on clock paths stay as they are"

# The flavour of a cell that may change, as {base flavour}; "" where it must not change.
proc vt_flavour {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [dict exists $::vt_clocked [$inst getName]] ||
      [regexp {^(ICG|TAPCELL|FILLER|DECAP|XOR2|XNOR2|HAxp5)} $name]} {
    return ""
  }
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return [list $base $flavour]
  }
  return ""
}

proc vt_master {base flavour} {
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

# Cells as the project's SLVT check counts them: no memories, taps, fill or decaps.
set vt_cells 0
set vt_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr vt_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr vt_slvt
  }
}

# Tries one swap; keeps it if the pin's slack of the given kind gains and the other kind's slack at the
# cell's outputs keeps its floor; returns 1 if kept. A revert must give back the slack seen before.
proc vt_try {inst to_flavour pin kind} {
  global vt_slvt vt_slvt_limit vt_cells
  lassign [vt_flavour $inst] base from_flavour
  set new_master [vt_master $base $to_flavour]
  if {$new_master eq "NULL"} {
    return 0
  }
  if {$to_flavour eq "SL" && $vt_slvt + 1 > $vt_slvt_limit * $vt_cells} {
    return 0
  }
  set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  set other_property [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
  set before [get_property $pin $property]
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set other_floor {}
  foreach output $outputs {
    lappend other_floor [expr {min([get_property $output $other_property], $::vt_other_margin)}]
  }
  set old_master [$inst getMaster]
  $inst swapMaster $new_master
  set after [get_property $pin $property]
  set kept [expr {$after > $before + 0.1}]
  foreach output $outputs floor $other_floor {
    if {[get_property $output $other_property] < $floor - 0.01} {
      set kept 0
    }
  }
  if {$kept} {
    if {$to_flavour eq "SL"} {
      incr vt_slvt
    } elseif {$from_flavour eq "SL"} {
      incr vt_slvt -1
    }
    return 1
  }
  $inst swapMaster $old_master
  set back [get_property $pin $property]
  if {abs($back - $before) > 0.01} {
    error "eco_vt: [$inst getName] swapped back to [$old_master getName], but [get_full_name $pin] reads $back ps against $before ps before"
  }
  return 0
}

proc vt_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

vt_report "before"
set faster {R L L SL}
set slower {SL L L R}
set swapped_setup 0
set swapped_hold 0
set swapped_slew 0
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
  set changed 0
  # SETUP
  # The paths' cells are read before any swap: a swap invalidates the timer's path objects.
  set work {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count $vt_paths \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend work [list [get_property $path endpoint] [vt_path_insts $path]]
  }
  foreach item $work {
    if {[clock seconds] > $vt_deadline} {
      break
    }
    lassign $item endpoint insts
    foreach inst $insts {
      set flavour [vt_flavour $inst]
      if {$flavour eq "" || [lindex $flavour 1] eq "SL"} {
        continue
      }
      if {[vt_try $inst [dict get $faster [lindex $flavour 1]] $endpoint max]} {
        incr swapped_setup
        incr changed
      }
    }
  }
  # HOLD
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count $vt_paths \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend work [list [get_property $path endpoint] [vt_path_insts $path]]
  }
  foreach item $work {
    if {[clock seconds] > $vt_deadline} {
      break
    }
    lassign $item endpoint insts
    foreach inst $insts {
      set flavour [vt_flavour $inst]
      if {$flavour eq "" || [lindex $flavour 1] eq "R"} {
        continue
      }
      if {[vt_try $inst [dict get $slower [lindex $flavour 1]] $endpoint min]} {
        incr swapped_hold
        incr changed
      }
    }
  }
  # SLEW
  foreach pin [vt_slew_violators] {
    if {[clock seconds] > $vt_deadline} {
      break
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set flavour [vt_flavour $inst]
      if {$flavour eq "" || [lindex $flavour 1] eq "SL"} {
        continue
      }
      lassign $flavour base from_flavour
      set to_flavour [dict get $faster $from_flavour]
      set new_master [vt_master $base $to_flavour]
      if {$new_master eq "NULL" || ($to_flavour eq "SL" && $vt_slvt + 1 > $vt_slvt_limit * $vt_cells)} {
        continue
      }
      set before [get_property $pin slew_max]
      set setup_before [get_property $driver slack_max]
      set hold_before [get_property $driver slack_min]
      set old_master [$inst getMaster]
      $inst swapMaster $new_master
      if {[get_property $pin slew_max] < $before - 1.0 &&
          [get_property $driver slack_max] >= min($setup_before, $vt_other_margin) - 0.01 &&
          [get_property $driver slack_min] >= min($hold_before, $vt_other_margin) - 0.01} {
        if {$to_flavour eq "SL"} {
          incr vt_slvt
        }
        incr swapped_slew
        incr changed
      } else {
        $inst swapMaster $old_master
        if {abs([get_property $pin slew_max] - $before) > 0.01} {
          error "eco_vt: [$inst getName] swapped back, but [get_full_name $pin] reads another slew than before"
        }
      }
    }
  }
  vt_report "pass $pass ($changed swaps)"
  if {$changed == 0 || [clock seconds] > $vt_deadline} {
    break
  }
}
puts [format "eco_vt: %d swaps for setup, %d for hold, %d for slew; SLVT %d of %d cells (%.2f%%)" \
  $swapped_setup $swapped_hold $swapped_slew $vt_slvt $vt_cells [expr {100.0 * $vt_slvt / $vt_cells}]]

# Every swap keeps its cell's place and wires.
orfs_write_db $::env(RESULTS_DIR)/5_4_vt.odb

