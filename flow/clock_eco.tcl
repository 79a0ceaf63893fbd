# CLOCK REPAIR ON THE ROUTED DATABASE
# Sourced by flow/eco.tcl inside the incremental global route, timed on sign-off's parasitics.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_eco_buffer BUFx12_ASAP7_75t_L
source flow/clock_groups.tcl

proc clock_eco_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK CELLS IN THE CHANNELS
# The channels in front of the memories have no supply stacks (flow/pdn_channels.tcl), so a clock cell
# there draws its current along the rails from both sides. Run r9's worst static drop (3.85% on VSS)
# sat at a memory chain's repeater in such a channel. Each repeater or delay buffer of the memory chains
# found in a channel moves just beyond the channel's edge away from the memory, and legalization places
# it exactly. The chain's last buffer stays beside the memory's clock pin.
set channels {}
# The floorplan's only placement blockages are the channels (flow/floorplan.tcl).
foreach blockage [$block getBlockages] {
  lappend channels [$blockage getBBox]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set clock_cells_moved 0
foreach inst [$block getInsts] {
  if {![string match clkmac_* [$inst getName]] && ![string match clkmacdly_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    if {$x <= [$channel xMin] || $x >= [$channel xMax] || $y <= [$channel yMin] || $y >= [$channel yMax]} {
      continue
    }
    # The channel edge that no memory touches.
    set target ""
    foreach edge_x [list [expr {[$channel xMin] - [$box getDX] - $micron}] [expr {[$channel xMax] + $micron}]] {
      set free 1
      foreach macro $macro_boxes {
        if {$edge_x + [$box getDX] > [$macro xMin] && $edge_x < [$macro xMax] &&
            $y > [$macro yMin] && $y < [$macro yMax]} {
          set free 0
        }
      }
      if {$free} {
        set target $edge_x
        break
      }
    }
    if {$target eq ""} {
      puts "clock_eco: [$inst getName] lies in a channel with memories on both sides, left in place"
      break
    }
    puts [format "clock_eco: %s moved out of the channel, from x %.3f to %.3f um" [$inst getName] \
      [expr {double([$box xMin]) / $micron}] [expr {double($target) / $micron}]]
    $inst setLocation [expr {int($target)}] [$box yMin]
    incr clock_cells_moved
    break
  }
}
puts "clock_eco: $clock_cells_moved memory clock buffers moved out of the channels"

# LONG CLOCK WIRES
# Detailed routing took some clock nets far from the tree builder's estimate. In run r9,
# clknet_3_0__leaf_clk_regs had 413 um of wire and 8.7 kOhm, and its farthest leaf buffer clocked 226 ps
# after the net's driver at FF, which gave the worst hold (-190.9 ps into u_unpacker.x1_max4[8]_reg) and
# much of the clock slew. Loads that a net's wire delays by more than clock_wire_ps get a buffer of their
# own, placed at their centre, which restores the edge at the registers. Loads farther than clock_group_um
# from the farthest late load get another. A load whose clock slew at SS exceeds clock_slew_ps counts as
# late too: sign-off holds clock pins to 60 ps at TT, and run r17 left nine pins of one leaf net over it
# (77.1 ps at TT, 83.0 ps at SS, ten registers spread over 40 um); clock slew at SS ran 1.08 to 1.10
# times that at TT on the pins over 50 ps.
set clock_wire_ps 25.0
set clock_slew_ps 55.0
set clock_buffer_slew_ps 100.0
set clock_group_um 30.0
set clock_wires_repaired 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [clock_eco_driver $net] ne ""} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [clock_eco_driver $net]
  set start [get_property [clock_eco_pin $driver] arrival_max_rise]
  if {![string is double -strict $start]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set late {}
  set worst 0.0
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    # Dummy loads of the tree have no output and are left where they are.
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set arrival [get_property [clock_eco_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set wire [expr {$arrival - $start}]
    set worst [expr {max($worst, $wire)}]
    # Sign-off judges the slew at the registers' clock pins. The tree's own buffers and gates are held to
    # clock_buffer_slew_ps: in run r17 a leaf buffer of the input stream's skid registers took 152 ps of
    # slew at SS and gave them 106 ps of delay, the latest port registers. The memories' clock pins read
    # 64 ps at SS and under 50 ps at TT, and a buffer ahead of one would only delay its clock.
    set master [[$iterm getInst] getMaster]
    set slew ""
    set slew_limit ""
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set slew_limit $clock_slew_ps
    } elseif {![$master isBlock]} {
      set slew_limit $clock_buffer_slew_ps
    }
    set slew ""
    if {$slew_limit ne ""} {
      set slew [get_property [clock_eco_pin $iterm] slew_max]
      if {[string is double -strict $slew]} {
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
    }
    if {$wire > $clock_wire_ps || ([string is double -strict $slew] && $slew > $slew_limit)} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lappend late [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  if {![llength $late]} {
    continue
  }
  set net_name [$net getName]
  set late [lsort -real -decreasing -index 3 $late]
  while {[llength $late]} {
    lassign [lindex $late 0] far_iterm far_x far_y
    set group {}
    set rest {}
    foreach load $late {
      lassign $load iterm x y
      if {abs($x - $far_x) + abs($y - $far_y) <= $clock_group_um * $micron} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set late $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [clock_eco_pin $iterm]
    }
    set count [llength $group]
    # A buffer ahead of a lone buffer, such as a repeater of a memory's chain, would only add its delay.
    set lone [lindex $group 0 0]
    if {$count == 1 && ![[[$lone getInst] getMaster] isSequential]} {
      continue
    }
    set name "clkwire_$clock_wires_repaired"
    insert_buffer -buffer_cell $clock_eco_buffer -load_pins $pins \
      -location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]] \
      -buffer_name $name -net_name "${name}_net"
    set new_net [[lindex $group 0 0] getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $net_name} {
      error "clock_eco: no buffer inserted ahead of [[lindex $group 0 0] getName]"
    }
    $new_net setSigType CLOCK
    puts [format "clock_eco: %s drives %d loads of %s, worst wire %.1f ps, worst slew %.1f ps" $name $count \
      $net_name $worst $worst_slew]
    incr clock_wires_repaired
  }
}
puts "clock_eco: $clock_wires_repaired buffers on long clock wires"

# PORT REGISTERS
# Sign-off holds the registers on port paths to within 5% of the period of the mean clock arrival of all
# the clock's registers. Each clock gate whose port registers clock early, on average, by more than
# port_tolerance_ps gets delay buffers ahead of its clock pin, one for every port_step_ps. The tree
# builder balanced the gates on placement estimates; routing left, in run r9, the input skid registers
# about 50 ps after the output registers of the same stream. A gate whose port registers clock late by
# more than port_tolerance_ps loses balance buffers from the chain ahead of its clock pin
# (flow/clock_balance.tcl and earlier rounds put them there), each of which drives that pin alone, as
# long as a removal leaves the group no more than port_tolerance_ps early: in run r17 the input stream's
# output registers clocked 43 ps after the mean at SS (82 port registers over the limit), behind three
# balance buffers.
set port_step_ps 20.0
set port_tolerance_ps 15.0
# The flow's constraints leave the scan enable free, which reaches every flop, so the scan, test and
# reset ports are left out as in the functional mode.
proc port_registers {} {
  set registers [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]] && ![string match test_* [get_full_name $port]] &&
        ![string match rst* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    dict set registers [get_full_name $cell] $cell
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      set cell [get_cells -of_objects $start]
      dict set registers [get_full_name $cell] $cell
    }
  }
  return [dict values $registers]
}

set port_groups [dict create]
set ungated_ports {}
set port_insts {}
set port_sum 0.0
set port_count 0
foreach cell [port_registers] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] kind source
  # Port registers of the register port's own clock are judged apart, and lie close already.
  if {$kind eq "none" || ($kind eq "port" && $source ne "clk") || ($kind eq "gate" && [gate_port $source] ne "clk")} {
    continue
  }
  set arrival [get_property [clock_eco_pin [$inst findITerm CLK]] arrival_max_rise]
  dict lappend port_groups [list $kind $source] $arrival
  if {$kind eq "port"} {
    lappend ungated_ports [list $inst $arrival]
  }
  lappend port_insts $inst
  set port_sum [expr {$port_sum + $arrival}]
  incr port_count
}
if {$port_count == 0} {
  error "clock_eco: no port registers of clk found"
}
# The budgets count from the mean clock arrival over every register of the clock (sign-off's reference),
# not over the port registers alone.
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  lassign [clock_source $clock_iterm] kind source
  if {!(($kind eq "port" && $source eq "clk") || ($kind eq "gate" && [gate_port $source] eq "clk"))} {
    continue
  }
  set arrival [get_property [clock_eco_pin $clock_iterm] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
if {$register_count == 0} {
  error "clock_eco: no register of clk found"
}
set port_mean [expr {$register_sum / $register_count}]
puts [format "clock_eco: %d port registers of clk, mean arrival %.1f ps; %d registers of clk, mean arrival %.1f ps" \
  $port_count [expr {$port_sum / $port_count}] $register_count $port_mean]
# ENABLE BUFFERS
# The output stream's gate kept its three balance buffers in run r20's second round, its enable having
# 11 ps of setup slack. On run r21's sign-off parasitics that enable came over a 15 fF wire from an AO21x2
# with 99 ps of slew, and the gate's setup time at that slew was 78.7 ps of the cycle. A strong buffer
# beside the driver takes the wire, so that the slew at the enable and with it the setup time fall. The
# buffer stays only if the enable's slack grows. On run r21's final database and sign-off parasitics, a
# probe of this step (outside the flow) raised that enable's slack from 15.2 to 27.6 ps, and one balance
# buffer of 24.0 ps came out ahead of the gate.
set enable_buffers [dict create]
set enable_buffer_cell BUFx6f_ASAP7_75t_SL
set enable_wire_um 20.0
proc enable_buffer {gate} {
  global block micron enable_buffer_cell enable_wire_um
  set enable [[$block findInst $gate] findITerm ENA]
  set net [$enable getNet]
  set driver [clock_eco_driver $net]
  if {$driver eq ""} {
    puts "clock_eco: the enable of $gate has no cell driver, no enable buffer"
    return ""
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [[$block findInst $gate] getLocation] gate_x gate_y
  set distance [expr {double(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / $micron}]
  if {$distance < $enable_wire_um} {
    puts [format "clock_eco: the enable of %s is driven from %.1f um, no enable buffer" $gate $distance]
    return ""
  }
  set before [get_property [get_pins $gate/ENA] slack_max]
  set name "enablebuf_[dict size $::enable_buffers]"
  insert_buffer -buffer_cell $enable_buffer_cell -load_pins [clock_eco_pin $enable] \
    -location [list [expr {double($driver_x) / $micron}] [expr {double($driver_y) / $micron}]] \
    -buffer_name $name -net_name "${name}_net"
  set buffer_iterm [clock_eco_driver [$enable getNet]]
  if {$buffer_iterm eq "" || ![string match "${name}*" [[$buffer_iterm getInst] getName]]} {
    error "clock_eco: no buffer inserted ahead of $gate/ENA"
  }
  set buffer [$buffer_iterm getInst]
  set after [get_property [get_pins $gate/ENA] slack_max]
  if {[string is double -strict $after] && $after > $before} {
    puts [format "clock_eco: %s on the enable of %s (driven from %.1f um): enable slack %.1f to %.1f ps" \
      $name $gate $distance $before $after]
    return $name
  }
  # No gain: the buffer goes again, and the enable goes back on the driver's net.
  set buffer_net [$enable getNet]
  set input_iterm [$buffer findITerm A]
  set driver_net [$input_iterm getNet]
  $enable disconnect
  $input_iterm disconnect
  $buffer_iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  $enable connect $driver_net
  puts [format "clock_eco: a buffer on the enable of %s gave %.1f ps against %.1f ps, removed" $gate $after $before]
  return ""
}

set port_buffers 0
set port_buffers_removed 0
dict for {group arrivals} $port_groups {
  lassign $group kind source
  set mean [group_mean $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_eco: %s %s, %d port registers, %.1f to %.1f ps, mean %.1f" $kind $source [llength $arrivals] \
    $low $high $mean]
  set deficit [expr {$port_mean - $mean}]
  if {$kind eq "gate" && -$deficit > $port_tolerance_ps} {
    set removed 0
    set excess [expr {-$deficit}]
    while {$excess > $port_tolerance_ps} {
      set clock_iterm [[$block findInst $source] findITerm CLK]
      set buffer_iterm [clock_eco_driver [$clock_iterm getNet]]
      if {$buffer_iterm eq ""} {
        break
      }
      set buffer [$buffer_iterm getInst]
      set input_iterm [$buffer findITerm A]
      if {![regexp {^(clkbal|clkport|delaybuf)_} [$buffer getName]] || $input_iterm eq "NULL" ||
          [llength [[$clock_iterm getNet] getITerms]] != 2} {
        break
      }
      set delay [expr {[get_property [clock_eco_pin $buffer_iterm] arrival_max_rise] -
        [get_property [clock_eco_pin $input_iterm] arrival_max_rise]}]
      if {$excess - $delay < -$port_tolerance_ps} {
        break
      }
      # The gate's enable loses as much setup slack as its clock gains: in run r18, the input skid
      # gate's enable missed by 11.3 ps after one removal, and repair could not mend it. A gate whose
      # enable is too slow gets a buffer on its enable first (enable_buffer).
      set enable_slack [get_property [get_pins $source/ENA] slack_max]
      if {[string is double -strict $enable_slack] && $enable_slack - $delay < 0.0 &&
          ![dict exists $enable_buffers $source]} {
        dict set enable_buffers $source [enable_buffer $source]
        set enable_slack [get_property [get_pins $source/ENA] slack_max]
      }
      if {![string is double -strict $enable_slack] || $enable_slack - $delay < 0.0} {
        puts "clock_eco: $source keeps its balance buffers, its enable has $enable_slack ps of setup slack"
        break
      }
      set old_net [$clock_iterm getNet]
      set input_net [$input_iterm getNet]
      $clock_iterm disconnect
      $input_iterm disconnect
      $buffer_iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      $clock_iterm connect $input_net
      set excess [expr {$excess - $delay}]
      incr removed
      incr port_buffers_removed
      puts [format "clock_eco: balance buffer of %.1f ps removed ahead of %s" $delay $source]
    }
    puts "clock_eco: $removed balance buffers removed ahead of $source"
    continue
  }
  if {$kind ne "gate" || $deficit <= $port_tolerance_ps} {
    continue
  }
  set load_iterm [[$block findInst $source] findITerm CLK]
  lassign [[$load_iterm getInst] getLocation] x y
  set count [expr {int(floor($deficit / $port_step_ps + 0.5))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "clkport_$port_buffers"
    insert_buffer -buffer_cell $clock_eco_buffer -load_pins [clock_eco_pin $load_iterm] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $name -net_name "${name}_net"
    set new_net [$load_iterm getNet]
    $new_net setSigType CLOCK
    set load_iterm [[clock_eco_driver $new_net] getInst]
    if {![string match clkport_* [$load_iterm getName]]} {
      error "clock_eco: no buffer inserted ahead of $source"
    }
    set load_iterm [$load_iterm findITerm A]
    incr port_buffers
  }
  puts "clock_eco: $count delay buffers ahead of $source"
}
puts "clock_eco: $port_buffers delay buffers ahead of clock gates for the port registers, $port_buffers_removed removed"

# UNGATED PORT REGISTERS
# Port registers clocked from the port's tree without a gate hang on subtrees that the tree's balancing
# delayed with chains of balance and delay buffers. In run r23's first round the nine of them lay at 569.4
# to 622.6 ps against a mean of 558.3 ps, the latest behind a 122 ps leaf wire of the ungated register
# tree, whose root stood behind twelve such buffers. For each such root, buffers of that chain come out
# while each removal lowers the largest distance of the root's port registers from the mean; every
# register under the root comes earlier with them. Sign-off of run r23 found the port skew at 71.0 ps on
# u_normalizer.out_user_reg, one of these nine. A probe of this step on run r23's routed database and
# sign-off parasitics (outside the flow) took one 24.3 ps buffer out ahead of clkbuf_regs_0_clk, the root
# of all nine, and then estimated the latest of them within 15 ps of the mean.
proc delay_chain_root {iterm} {
  set sink $iterm
  while {1} {
    set net [$sink getNet]
    set driver [clock_eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(clkbal|clkport|delaybuf)_} [$inst getName]] && [llength [$net getITerms]] == 2} {
      return $sink
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set sink [$inst findITerm A]
    if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
      return ""
    }
  }
}
# In a later round (the global routes loaded from the input's guides, ECO_SEGMENTS empty) a buffer removed
# here left the estimator inconsistent: the next repair stopped with EST-0104 (inconsistent parasitics
# state) in the second round on run r24's database, after one removal, and the same round with this step
# left out passed that repair (a probe outside the flow). The step therefore runs in the first round only.
set ungated_roots [dict create]
if {$::env(ECO_SEGMENTS) eq ""} {
  puts "clock_eco: later round, ungated port registers not balanced"
  set ungated_ports {}
}
foreach member $ungated_ports {
  lassign $member inst arrival
  set root [delay_chain_root [$inst findITerm CLK]]
  if {$root ne ""} {
    dict lappend ungated_roots "[[$root getInst] getName]/[[$root getMTerm] getName]" $inst
  }
}
set ungated_removed 0
dict for {root_name insts} $ungated_roots {
  lassign [split $root_name /] root_inst root_pin
  set root_iterm [[$block findInst $root_inst] findITerm $root_pin]
  while {1} {
    set deviations {}
    foreach inst $insts {
      lappend deviations [expr {[get_property [clock_eco_pin [$inst findITerm CLK]] arrival_max_rise] - $port_mean}]
    }
    set late [tcl::mathfunc::max {*}$deviations]
    set early [tcl::mathfunc::min {*}$deviations]
    set worst [tcl::mathfunc::max $late [expr {-$early}]]
    if {$late <= $port_tolerance_ps} {
      break
    }
    set buffer_iterm [clock_eco_driver [$root_iterm getNet]]
    if {$buffer_iterm eq ""} {
      break
    }
    set buffer [$buffer_iterm getInst]
    set input_iterm [$buffer findITerm A]
    if {![regexp {^(clkbal|clkport|delaybuf)_} [$buffer getName]] || $input_iterm eq "NULL" ||
        [llength [[$root_iterm getNet] getITerms]] != 2} {
      break
    }
    set delay [expr {[get_property [clock_eco_pin $buffer_iterm] arrival_max_rise] -
      [get_property [clock_eco_pin $input_iterm] arrival_max_rise]}]
    if {[tcl::mathfunc::max [expr {$late - $delay}] [expr {$delay - $early}]] >= $worst} {
      break
    }
    set old_net [$root_iterm getNet]
    set input_net [$input_iterm getNet]
    $root_iterm disconnect
    $input_iterm disconnect
    $buffer_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    $root_iterm connect $input_net
    incr ungated_removed
    puts [format "clock_eco: buffer of %.1f ps removed ahead of %s (%d port registers, %.1f to %.1f ps from the mean)" \
      $delay $root_name [llength $insts] $early $late]
  }
}
puts "clock_eco: $ungated_removed buffers removed ahead of ungated port registers"

# LATE PORT REGISTERS
# Hanging the clock buffer of a late port register one level higher in the tree, on the input net of the
# buffer that drove it, was tried in run r19 and is not done: the stage counted the delay of the skipped
# buffer as the gain, but 31 buffers hung on the same few nets loaded their drivers (the root buffer of
# the output stream's gated clock went from 2 loads to 28 and from 34.3 ps to 43.4 ps at SS, its
# branch buffer from 34.5 ps to 55.8 ps), so that u_unpacker.out_user[3]_reg came 4.9 ps earlier against
# the 39.0 ps estimated, and its hold from scan_in[1] was repaired against a clock that sign-off does not
# see (-28.0 ps at FF).
