# REGISTERS
# The lane-wide registers, as scripts/fanout_check.tcl lists them. A clone is named after its register with
# a _clone suffix, so the same patterns find it. CLONE_REGISTERS replaces the list for a netlist whose
# registers differ. Cloning splits only the loads that a register reaches through buffers and inverters, so
# the lane selects are decoded one stage ahead into one-hot registers that drive the lane gates themselves.
set patterns {
  u_value.broadcast_scale* u_value.broadcast_negative* u_value.broadcast_zero*
  u_value.lane5_once* u_value.lane5_thrice* u_value.lane5_minus*
  u_value.broadcast_shift* u_value.broadcast_drop*
  u_value.lane2_code4* u_value.lane2_code2* u_value.lane2_recent* u_value.lane2_index* u_value.lane2_pair*
  u_value.lane3_recent* u_value.lane4_group* u_value.lane4_select* u_value.lane4_hold* u_value.lane4_forward*
  u_value.lane4_shift* u_value.lane4_fill* u_value.lane4_sign_kept* u_value.scale_slice* u_value.lane5_group*
  u_value.lane5_high_select* u_value.lane5_low_select* u_value.read_select* u_value.row_exp*
  u_score.score_s0_code4* u_score.score_s0_code2* u_score.score_s0_step* u_score.score_s0_signed*
  u_score.score_s0_hold* u_score.score_s0_info*
  u_sequencer.key_lane_bank_select* u_sequencer.key_lane_low_odd* u_sequencer.key_lane_high_even*
  u_sequencer.key_lane_index* u_sequencer.key_lane_step* u_sequencer.key_lane_width*
  u_sequencer.key_lane_recent* u_sequencer.key_lane_slot* u_sequencer.value_lane_slot*
  u_folder.job_slot* u_folder.m1_index* u_folder.write_entry* u_folder.write_data*
}
if {[info exists ::env(CLONE_REGISTERS)] && $::env(CLONE_REGISTERS) ne ""} {
  set patterns $::env(CLONE_REGISTERS)
}
set limit 24
# Clusters are cut to two loads under the limit. Repair after placement can add loads behind a register
# (run r6 ended with one clone at 25 loads where placement had left every register within 24).
set cluster_limit 22
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]

proc listed_registers {block patterns} {
  set registers {}
  set matched [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict incr matched $pattern
        set listed 1
      }
    }
    if {$listed} {
      lappend registers $inst
    }
  }
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      error "clone_registers: no register matches $pattern"
    }
  }
  return $registers
}
set registers [listed_registers $block $patterns]

# A register's loads are the pins behind its output through buffers and inverters, each with the number
# of inversions on its way. Scan inputs and buffers to a port are kept apart, since they stay on the
# register that owns them.
proc register_tree {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    error "clone_registers: [$inst getName] is not a scan flop"
  }
  set tree [dict create cells {} nets {} sinks {} kept {}]
  if {[$output getNet] ne "NULL"} {
    tree_walk tree [$output getNet] 0 0
  }
  return $tree
}

proc tree_walk {tree_name net parity depth} {
  upvar $tree_name tree
  if {$depth > 64} {
    error "clone_registers: buffer chain deeper than 64 on [$net getName]"
  }
  if {[llength [$net getBTerms]]} {
    error "clone_registers: [$net getName] drives a port, which is not cloned"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} $master] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
      dict lappend tree kept [list $iterm $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      dict lappend tree cells $inst
      if {[$output getNet] ne "NULL"} {
        dict lappend tree nets [$output getNet]
        tree_walk tree [$output getNet] [expr {[string match INV* $master] ? 1 - $parity : $parity}] \
          [expr {$depth + 1}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      dict lappend tree kept [list $iterm $parity]
    } else {
      set box [$inst getBBox]
      dict lappend tree sinks [list $iterm $parity [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Sinks are split in two along the longer side of their box, in proportion to the clusters that each
# half gets, until every cluster is within the limit.
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $sinks]
  set first [expr {$parts / 2}]
  set size [expr {int(ceil(double([llength $sinks]) * $first / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$size - 1}]] $first] \
    [split_sinks [lrange $sorted $size end] [expr {$parts - $first}]]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 2]
    incr y [lindex $sink 3]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc scan_load {inst tree} {
  if {[$inst findITerm SI] eq "NULL" || [llength [dict get $tree kept]]} {
    return 0
  }
  return 1
}

# ORDER
# A register that feeds another listed register's D through buffers or inverters is cloned after it, so
# it sees the D pins of that register's clones among its own loads.
proc visit {inst} {
  upvar #0 clone_listed listed clone_order order clone_visited visited
  if {[dict exists $visited $inst]} {
    return
  }
  dict set visited $inst 1
  foreach sink [dict get [register_tree $inst] sinks] {
    set load [[lindex $sink 0] getInst]
    if {$load ne $inst && [dict exists $listed $load]} {
      visit $load
    }
  }
  lappend order $inst
}
set ::clone_listed [dict create]
foreach inst $registers {
  dict set ::clone_listed $inst 1
}
set ::clone_order {}
set ::clone_visited [dict create]
foreach inst $registers {
  visit $inst
}

# CLONES
# The buffers and inverters behind a register are removed and the tree is rebuilt for each cluster: the
# copy's QN drives the sinks of even parity, and an inverter of its own drives the others. One load of
# each copy is kept free for the scan chain, which is stitched later. The original keeps the cluster
# nearest to it, and each clone is placed at its cluster's centroid for the legalizer.
set cloned 0
set clones 0
set largest 0
set removed 0
set inverters 0
foreach inst $::clone_order {
  set name [$inst getName]
  set tree [register_tree $inst]
  set sinks [dict get $tree sinks]
  set capacity [expr {$cluster_limit - ([$inst findITerm SI] eq "NULL" ? 0 : 1)}]
  if {[llength $sinks] <= $capacity} {
    continue
  }
  foreach sink $sinks {
    if {[[lindex $sink 0] getInst] eq $inst} {
      error "clone_registers: $name feeds its own D through buffers only"
    }
  }

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output [[$inst findITerm QN] getNet]
  foreach sink [concat $sinks [dict get $tree kept]] {
    [lindex $sink 0] disconnect
  }
  foreach cell [dict get $tree cells] {
    odb::dbInst_destroy $cell
    incr removed
  }
  foreach net [dict get $tree nets] {
    odb::dbNet_destroy $net
  }

  set clusters [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $capacity))}]]
  lassign [$inst getLocation] x y
  set nearest 0
  set distance inf
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [centroid [lindex $clusters $index]] cluster_x cluster_y
    set to [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$to < $distance} {
      set nearest $index
      set distance $to
    }
  }

  set number 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [centroid $cluster] cluster_x cluster_y
    if {$index == $nearest} {
      set copy $inst
      lappend cluster {*}[dict get $tree kept]
      set even $output
    } else {
      incr number
      set copy [odb::dbInst_create $block [$inst getMaster] "${name}_clone$number"]
      if {$copy eq "NULL"} {
        error "clone_registers: cannot create a clone of $name"
      }
      $copy setOrient [$inst getOrient]
      $copy setLocation $cluster_x $cluster_y
      $copy setPlacementStatus PLACED
      foreach {pin net} $inputs {
        [$copy findITerm $pin] connect $net
      }
      set even [odb::dbNet_create $block "[$copy getName]_qn"]
      [$copy findITerm QN] connect $even
      incr clones
    }

    set odd ""
    foreach sink $cluster {
      lassign $sink iterm parity
      if {!$parity} {
        $iterm connect $even
        continue
      }
      if {$odd eq ""} {
        set inverter [odb::dbInst_create $block $inverter_master "[$copy getName]_inverter"]
        if {$inverter eq "NULL"} {
          error "clone_registers: cannot create the inverter of [$copy getName]"
        }
        $inverter setLocation $cluster_x $cluster_y
        $inverter setPlacementStatus PLACED
        incr inverters
        set odd [odb::dbNet_create $block "[$copy getName]_q"]
        [$inverter findITerm A] connect $even
        [$inverter findITerm Y] connect $odd
      }
      $iterm connect $odd
    }
    if {[llength $cluster] > $largest} {
      set largest [llength $cluster]
    }
  }
  incr cloned
}
global_connect

# CHECK
set worst 0
set over {}
set total 0
foreach inst [listed_registers $block $patterns] {
  set tree [register_tree $inst]
  set loads [expr {[llength [dict get $tree sinks]] + [llength [dict get $tree kept]] + [scan_load $inst $tree]}]
  if {$loads > $worst} {
    set worst $loads
  }
  if {$loads > $limit} {
    lappend over "[$inst getName] ($loads)"
  }
  incr total
}
puts "Register cloning: $cloned registers cloned, $clones clones, largest cluster $largest loads"
puts "Register cloning: $removed buffers and inverters removed, $inverters inverters added"
puts "Register cloning: $total registers, worst $worst loads with the scan load, limit $limit"
if {[llength $over]} {
  error "clone_registers: [llength $over] registers over $limit loads: [lrange $over 0 9]"
}
