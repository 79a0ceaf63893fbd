# SCORE STAGES
# A score stage whose worst setup slack exceeds 15% of the period is recovered: the cells of its fan-in
# cone go from LVT or SLVT to RVT, those with the most slack first, until the stage comes under the
# ceiling. The flavours share one footprint, so routed wires stay as they are.
set recover_period [get_property [get_clocks clk] period]
set recover_ceiling [expr {0.15 * $recover_period}]
set recover_floor 10.0
set recover_batch 40

proc stage_endpoints {stage} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[regexp "score_s${stage}_" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Combinational cells behind the given register pins, up to the previous registers and the ports.
proc cone_cells {pins} {
  set seen [dict create]
  set frontier $pins
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          set name [get_full_name $cell]
          set master [[sta::sta_to_db_inst $cell] getMaster]
          if {[$master isSequential] || [$master isBlock] || [dict exists $seen $name]} {
            continue
          }
          dict set seen $name $cell
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
      }
    }
    set frontier $next
  }
  return [dict values $seen]
}

proc rvt_twin {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

set recovered_cells 0
for {set stage 1} {$stage <= 12} {incr stage} {
  set endpoints [stage_endpoints $stage]
  if {![llength $endpoints]} {
    error "stage_recover: no score_s${stage}_ register found"
  }
  set stage_slack [worst_of $endpoints]
  if {$stage_slack <= $recover_ceiling} {
    puts [format "stage_recover: stage %d at %.1f ps, within the ceiling" $stage $stage_slack]
    continue
  }

  # Candidates: combinational cells of the cone with a slower twin, most slack first.
  set candidates {}
  foreach cell [cone_cells $endpoints] {
    set lib_cell [get_property $cell ref_name]
    if {[string match ICG* $lib_cell] || [string match *DFF* $lib_cell] || [string match SDF* $lib_cell]} {
      continue
    }
    set twin [rvt_twin $lib_cell]
    if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set cell_slack 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $cell_slack} {
        set cell_slack $slack
      }
    }
    lappend candidates [list $cell_slack $cell $lib_cell $twin]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set design_slack [worst_slack -max]
  set batch $recover_batch
  set index 0
  set swapped 0
  while {$index < [llength $candidates] && $stage_slack > $recover_ceiling} {
    set group [lrange $candidates $index [expr {$index + $batch - 1}]]
    foreach entry $group {
      lassign $entry slack cell lib_cell twin
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    }
    set new_slack [worst_of $endpoints]
    set new_design_slack [worst_slack -max]
    if {$new_slack < $recover_floor || $new_design_slack < [expr {min($design_slack, 0.0)}]} {
      # Too far: the batch goes back, and smaller batches follow.
      foreach entry $group {
        lassign $entry slack cell lib_cell twin
        replace_cell $cell [lindex [get_lib_cells */$lib_cell] 0]
      }
      if {$batch == 1} {
        incr index
      } else {
        set batch [expr {max(1, $batch / 4)}]
      }
      continue
    }
    set stage_slack $new_slack
    incr index [llength $group]
    incr swapped [llength $group]
  }
  incr recovered_cells $swapped
  puts [format "stage_recover: stage %d at %.1f ps after %d cells to RVT (%d candidates)" \
    $stage $stage_slack $swapped [llength $candidates]]
}
puts "stage_recover: $recovered_cells cells to RVT"
