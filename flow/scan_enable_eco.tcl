# SCAN-ENABLE TREE ON THE ROUTED DATABASE
# Sourced by flow/eco.tcl inside the incremental global route, after the clock step.
# scan_en reaches some 17,500 scan-enable pins. The flow leaves its setup paths untimed (constraints/flow.sdc),
# and the placement stage's repair builds its buffers along the net's Steiner tree, so that each buffer
# drives its neighbourhood and the next buffer: run r23's tree was 29 buffers deep, and the shift mode
# missed setup at SS by 99.2 ps on 67 scan-enable pins. This step keeps each buffer that drives
# scan-enable pins (a leaf, with its loads and its wires) and drives the leaves from two levels of new
# buffers, each over a cluster of its neighbours.
# Buffers that drive only buffers go. The trunk (the port's input and hold buffers, up to the first net
# that branches) stays, and with it the delay that hold repair put there; loads on the trunk's own net move
# to the nearest leaf, so that every pin lies three buffers below the trunk (run r23: 0 to 26 before).
# A tree no deeper than scan_enable_depth below the trunk is left as it is (a later round).
# A probe of this step (outside the flow) on run r23's routed database with its sign-off parasitics hung
# 323 leaves on 21 middle and 4 upper buffers in 2 s; the worst hold slack from scan_en at FF on the
# flow's constraints went from -49.0 ps to +197.1 ps, and the slowest of the new buffers' outputs slewed
# 106.6 ps at FF.
set scan_enable_depth 5
set scan_enable_cell BUFx16f_ASAP7_75t_R
# Leaves per middle buffer, and middle buffers per upper buffer.
set scan_enable_leaf_fanout 16
set scan_enable_mid_fanout 6

proc se_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc se_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_enable_eco: [$inst getName] has no output"
}
proc se_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan_enable_eco: [$inst getName] has no input"
}
proc se_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc se_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Clusters of points ({name x y} ...) by k-means from a deterministic start: the first centre is the point
# nearest to (x0, y0), each further one the point farthest from the centres so far. Returns the clusters
# as lists of names.
proc se_clusters {points count x0 y0} {
  set centres {}
  set best ""
  foreach point $points {
    lassign $point name x y
    set d [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set first [list $x $y]
    }
  }
  lappend centres $first
  while {[llength $centres] < $count} {
    set far -1
    foreach point $points {
      lassign $point name x y
      set near ""
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$near eq "" || $d < $near} {
          set near $d
        }
      }
      if {$near > $far} {
        set far $near
        set next [list $x $y]
      }
    }
    lappend centres $next
  }
  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point name x y
      set nearest 0
      set near ""
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$near eq "" || $d < $near} {
          set near $d
          set nearest $index
        }
        incr index
      }
      lset members $nearest [concat [lindex $members $nearest] [list $point]]
    }
    set moved 0
    set new_centres {}
    foreach group $members centre $centres {
      if {[llength $group] == 0} {
        lappend new_centres $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set c [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      if {$c ne $centre} {
        set moved 1
      }
      lappend new_centres $c
    }
    set centres $new_centres
    if {!$moved} {
      break
    }
  }
  set clusters {}
  foreach group $members {
    if {[llength $group] == 0} {
      continue
    }
    set names {}
    foreach point $group {
      lappend names [lindex $point 0]
    }
    lappend clusters $names
  }
  return $clusters
}
proc se_earliest {leaves} {
  # Earliest arrival at a leaf's output, in ps: the hold side. The flow leaves the setup paths from
  # scan_en untimed, so the timer propagates no late arrival from it.
  set earliest ""
  foreach leaf $leaves {
    set arrival [get_property [get_pins $leaf/[[[se_output [$::block findInst $leaf]] getMTerm] getName]] arrival_min_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "scan_enable_eco: no arrival at any leaf's output"
  }
  return $earliest
}

set se_net [[$block findBTerm scan_en] getNet]
# The trunk.
set trunk_buffers 0
while 1 {
  set sinks [se_sinks $se_net]
  if {[llength $sinks] != 1 || ![se_is_buffer [[lindex $sinks 0] getInst]]} {
    break
  }
  set se_net [[se_output [[lindex $sinks 0] getInst]] getNet]
  incr trunk_buffers
}
# The buffers below the trunk, each with its depth and its loads other than buffers.
set leaves {}
set repeaters {}
set deepest 0
set direct_loads {}
set queue [list [list $se_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach sink [se_sinks $net] {
    set inst [$sink getInst]
    if {[se_is_buffer $inst]} {
      set out_net [[se_output $inst] getNet]
      set loads 0
      foreach s [se_sinks $out_net] {
        if {![se_is_buffer [$s getInst]]} {
          incr loads
        }
      }
      if {$loads} {
        lappend leaves [$inst getName]
      } else {
        lappend repeaters [$inst getName]
      }
      if {$depth + 1 > $deepest} {
        set deepest [expr {$depth + 1}]
      }
      lappend queue [list $out_net [expr {$depth + 1}]]
    } elseif {$net eq $se_net} {
      lappend direct_loads $sink
    }
  }
}
puts [format "scan_enable_eco: trunk of %d buffers to %s; below it %d buffers driving loads, %d driving only buffers, %d deep, %d loads on the trunk's net" \
  $trunk_buffers [$se_net getName] [llength $leaves] [llength $repeaters] $deepest [llength $direct_loads]]

if {$deepest <= $scan_enable_depth || [llength $leaves] == 0} {
  puts "scan_enable_eco: tree left as it is"
} else {
  set earliest_before [se_earliest $leaves]
  # Loads on the trunk's net go to the nearest leaf.
  foreach sink $direct_loads {
    lassign [se_centre [$sink getInst]] x y
    set near ""
    foreach leaf $leaves {
      lassign [se_centre [$block findInst $leaf]] lx ly
      set d [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$near eq "" || $d < $near} {
        set near $d
        set nearest $leaf
      }
    }
    set target [[se_output [$block findInst $nearest]] getNet]
    $sink disconnect
    $sink connect $target
  }
  # Every leaf hangs on the trunk's net; the repeaters go.
  foreach leaf $leaves {
    set input [se_input [$block findInst $leaf]]
    $input disconnect
    $input connect $se_net
  }
  foreach name $repeaters {
    set inst [$block findInst $name]
    set out_net [[se_output $inst] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  # Middle buffers over clusters of leaves, then upper buffers over clusters of middle buffers. The
  # clusters start from the leaf nearest the trunk's last buffer (or the port).
  set trunk_driver [clock_eco_driver $se_net]
  if {$trunk_driver ne ""} {
    lassign [se_centre [$trunk_driver getInst]] x0 y0
  } else {
    set box [[$block findBTerm scan_en] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set points {}
  foreach leaf $leaves {
    lappend points [concat [list $leaf] [se_centre [$block findInst $leaf]]]
  }
  set mids {}
  set index 0
  foreach cluster [se_clusters $points [expr {int(ceil([llength $leaves] / double($scan_enable_leaf_fanout)))}] $x0 $y0] {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach leaf $cluster {
      lappend pins [get_pins $leaf/[[[se_input [$block findInst $leaf]] getMTerm] getName]]
      lassign [se_centre [$block findInst $leaf]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set name "scanen_mid_$index"
    insert_buffer -buffer_cell $scan_enable_cell -load_pins $pins \
      -location [list [expr {$sx / [llength $cluster] / $micron}] [expr {$sy / [llength $cluster] / $micron}]] \
      -buffer_name $name -net_name "${name}_net"
    set driver [clock_eco_driver [[se_input [$block findInst [lindex $cluster 0]]] getNet]]
    if {$driver eq "" || ![string match "${name}*" [[$driver getInst] getName]]} {
      error "scan_enable_eco: no buffer $name inserted"
    }
    lappend mids [[$driver getInst] getName]
    incr index
  }
  set points {}
  foreach mid $mids {
    lappend points [concat [list $mid] [se_centre [$block findInst $mid]]]
  }
  set index 0
  foreach cluster [se_clusters $points [expr {int(ceil([llength $mids] / double($scan_enable_mid_fanout)))}] $x0 $y0] {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach mid $cluster {
      lappend pins [get_pins $mid/A]
      lassign [se_centre [$block findInst $mid]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set name "scanen_upper_$index"
    insert_buffer -buffer_cell $scan_enable_cell -load_pins $pins \
      -location [list [expr {$sx / [llength $cluster] / $micron}] [expr {$sy / [llength $cluster] / $micron}]] \
      -buffer_name $name -net_name "${name}_net"
    set driver [clock_eco_driver [[[$block findInst [lindex $cluster 0]] findITerm A] getNet]]
    if {$driver eq "" || ![string match "${name}*" [[$driver getInst] getName]]} {
      error "scan_enable_eco: no buffer $name inserted"
    }
    incr index
  }
  set sinks [se_sinks $se_net]
  foreach sink $sinks {
    if {![string match scanen_upper_* [[$sink getInst] getName]]} {
      error "scan_enable_eco: [[$sink getInst] getName] left on the trunk's net [$se_net getName]"
    }
  }
  set earliest_after [se_earliest $leaves]
  puts [format "scan_enable_eco: %d upper and %d middle buffers over %d leaves, %d buffers removed; earliest arrival at a leaf's output %.1f ps before, %.1f ps after" \
    [llength $sinks] [llength $mids] [llength $leaves] [llength $repeaters] $earliest_before $earliest_after]
}
