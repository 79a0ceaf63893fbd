set results build/flow/results/asap7/attn_engine/base
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_1_floorplan.odb"}]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_3_place_gp.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

# FLOW SETTINGS
# Every line of the flow configuration is a comment, a blank, or one variable assignment.
foreach path [list $config $floorplan $placed] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}
set settings [dict create]
set handle [open $config]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?|:|\+)?=\s*(.*?)\s*$} $line -> name value]} {
    close $handle
    error "$config line $number is not an assignment: $line"
  }
  dict set settings $name $value
}
close $handle

proc setting {name} {
  global settings config
  if {![dict exists $settings $name]} {
    error "$config does not set $name"
  }
  return [dict get $settings $name]
}

set target [setting UTILIZATION_TARGET]
set aspect [setting ASPECT_RATIO]
set channel_um [setting CHANNEL_UM]
set halo_um [setting MACRO_ROWS_HALO_Y]
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal routing layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
} else {
  pass "signals route on M2 to M7 (M1 inside cells)"
}

source flow/scan_flops.tcl

proc load {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL"} {
    error "cannot read $path: $message"
  }
  return [[$database getChip] getBlock]
}

# UTILIZATION AT THE FLOORPLAN
# Cells (scan flops in place) and macros over the core, before taps and placement repair.
set block [load $floorplan]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $micron}]
set core_height [expr {[$core dy] / $micron}]
set area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[scan_twin $inst] ne ""} {
    incr plain_flops
  }
}
set utilization [expr {$area / ($core_width * $core_height)}]
set report [format "utilization at the floorplan %.2f%%, core %.2f x %.2f um (%.3f:1)" \
  [expr {100 * $utilization}] $core_width $core_height [expr {$core_width / $core_height}]]
if {abs($utilization - $target) > 0.01} {
  fail "$report, target [format %.1f [expr {100 * $target}]]%"
} else {
  pass $report
}
if {abs($core_width / $core_height - $aspect) > 0.05} {
  fail "core aspect ratio is [format %.3f [expr {$core_width / $core_height}]], not $aspect"
}
if {$plain_flops} {
  fail "$plain_flops flops outside the synchronizers' first stages are not scan flops at the floorplan"
} else {
  pass "every flop outside the synchronizers' first stages is a scan flop at the floorplan"
}

# PLACED DESIGN
set block [load $placed]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($halo_um * $micron)}]
set channel [expr {round($channel_um * $micron)}]

proc macro {wrapper} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

# MACROS
set m4_tracks [[$block findTrackGrid [[[$block getDataBase] getTech] findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]

# Code macros in the core corners with the plan's orientations, small macros against the north edge
set corners [dict create \
  u_key_mem0 {MY xMin yMax} u_key_mem1 {R180 xMin yMin} \
  u_value_mem0 {R0 xMax yMax} u_value_mem1 {MX xMax yMin}]
dict for {wrapper expected} $corners {
  lassign $expected orientation x_edge y_edge
  set inst [macro $wrapper]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$wrapper is [$inst getOrient], not $orientation"
  } elseif {[$box $x_edge] != [$core $x_edge] || abs([$box $y_edge] - [$core $y_edge]) >= $m4_pitch} {
    fail "$wrapper is not in its core corner"
  } else {
    pass "$wrapper $orientation in its core corner"
  }
}

# A macro stands up to one M4 track off its corner or edge, so that its pins lie on the tracks.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_first) % $m4_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "[$inst getName] has $off_track pins off the M4 tracks"
  } else {
    pass "[$inst getName] has every pin on an M4 track"
  }
}
foreach wrapper {u_scale_mem u_query_mem u_zero_mem} {
  set box [[macro $wrapper] getBBox]
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $m4_pitch} {
    fail "$wrapper does not stand against the north edge"
  } else {
    pass "$wrapper against the north edge"
  }
}

# CHANNELS
# A hard placement blockage of the channel width in front of each code macro's pin edge, over its full height,
# with no supply stack down to the rails (vias V2 to V4) inside it.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set area [$blockage getBBox]
    fail [format "the placement blockage at (%.3f %.3f) to (%.3f %.3f) um is soft, so repair may put cells into it" \
      [expr {[$area xMin] / $micron}] [expr {[$area yMin] / $micron}] [expr {[$area xMax] / $micron}] \
      [expr {[$area yMax] / $micron}]]
  }
  lappend channels [$blockage getBBox]
}
foreach wrapper {u_key_mem0 u_key_mem1 u_value_mem0 u_value_mem1} {
  set box [[macro $wrapper] getBBox]
  set west [string match u_key* $wrapper]
  set front [expr {$west ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach area $channels {
    set near [expr {$west ? [$area xMin] : [$area xMax]}]
    set far [expr {$west ? [$area xMax] : [$area xMin]}]
    if {$near == $front && abs($far - $near) >= $channel && [$area yMin] <= [$box yMin] &&
        [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  if {$found} {
    pass "$wrapper has a $channel_um um channel in front of its pins"
  } else {
    fail "$wrapper has no $channel_um um channel in front of its pins"
  }
}
set stacked 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      set level [[$via getBottomLayer] getRoutingLevel]
      if {$level < 2 || $level > 4} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach area $channels {
        if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
          incr stacked
        }
      }
    }
  }
}
if {$stacked} {
  fail "$stacked supply vias from the rails stand in the channels"
} else {
  pass "no supply via stack from the rails in the channels"
}

# PINS
# Each interface on its edge, inside its window, on the layers of its edge.
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin] [$box yMax] $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin] [$box yMax] $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin] [$box xMax] $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin] [$box xMax] $layer] }
      return [list inside 0 0 $layer]
    }
  }
  return [list unplaced 0 0 none]
}

set key_low [[macro u_key_mem1] getBBox]
set key_high [[macro u_key_mem0] getBBox]
set value_low [[macro u_value_mem1] getBBox]
set value_high [[macro u_value_mem0] getBBox]
set rules [list \
  {s_axis_kv_*} west {M4 M6} [expr {[$key_low yMax] + $halo}] [expr {[$key_high yMin] - $halo}] \
  {m_axis_out_*} east {M4 M6} [expr {[$value_low yMax] + $halo}] [expr {[$value_high yMin] - $halo}] \
  {reg_*} north {M5 M7} [expr {[$key_high xMax] + $channel}] [expr {[$value_high xMin] - $channel}] \
  {scan_*} north {M5 M7} [expr {[$key_high xMax] + $channel}] [expr {[$value_high xMin] - $channel}] \
  {test_mode clk clk_reg rst_n rst_reg_n} north {M5 M7} [expr {[$key_high xMax] + $channel}] \
    [expr {[$value_high xMin] - $channel}]]
set checked 0
foreach {patterns side layers low high} $rules {
  set count 0
  set used {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    incr checked
    lassign [pin_side $bterm] found from to layer
    dict set used $layer 1
    if {$found ne $side || $from < $low || $to > $high || $layer ni $layers} {
      fail "pin $name is on the $found edge at [expr {$from / $micron}] um on $layer, not on the $side edge between [expr {$low / $micron}] and [expr {$high / $micron}] um on $layers"
    }
  }
  if {!$count} {
    fail "no pin matches $patterns"
  } elseif {[llength [dict keys $used]] != [llength $layers]} {
    fail "pins $patterns use [dict keys $used], not both of $layers"
  } else {
    pass "$count pins $patterns on the $side edge in their window, on $layers"
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
}
if {$checked != $signal_pins} {
  fail "[expr {$signal_pins - $checked}] signal pins belong to no interface window"
}

# SUPPLY LAYERS
# Supply straps only on the rails (M1, M2), the narrow M5 and M6 straps, and M8 and M9, supply pins only
# on M9. Pieces under 5 um are the landings inside via stacks, not straps.
set strap_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set length [expr {max([$sbox xMax] - [$sbox xMin], [$sbox yMax] - [$sbox yMin])}]
      if {![$sbox isVia] && $length >= 5 * $micron} {
        dict set strap_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
set stray [lsearch -all -inline -not -regexp [dict keys $strap_layers] {^M[125689]$}]
if {[llength $stray]} {
  fail "supply straps on signal layers $stray"
} else {
  pass "supply straps on [lsort [dict keys $strap_layers]] only"
}

# SCAN CHAINS
# Each chain runs from its scan_in port through scan flops of one clock to its scan_out port, and
# together the chains hold every scan flop once.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $net
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return "none"
    }
    set gate [$source getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    set net [$input getNet]
  }
  return "none"
}

# Map each net that feeds a scan input (through buffers) to the flop that it feeds.
set scan_flops 0
set next_flop [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    fail "scan input of [$inst getName] is not connected"
    continue
  }
  dict set next_flop [[through_buffers $net] getName] $inst
}

set stitched 0
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL" && [dict exists $next_flop [$net getName]]} {
    set flop [dict get $next_flop [$net getName]]
    dict set clocks [clock_port $flop] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$length > $scan_flops} {
      break
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$net eq "NULL" || [[through_buffers [$out_port getNet]] getName] ne [$net getName]} {
    fail "chain $chain does not end on scan_out\[$chain\] after $length flops"
  } elseif {[llength [dict keys $clocks]] != 1} {
    fail "chain $chain mixes the clocks [dict keys $clocks]"
  } else {
    pass "chain $chain: $length flops on [dict keys $clocks]"
  }
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "the chains hold $stitched of $scan_flops scan flops"
}

# CELLS IN THE CHANNELS
# No cell but well taps and fillers stands in a channel, since the rails there are fed only from beyond it.
# Global placement leaves the cells that its hook inserts (register clones, their inverters) where they were
# made, so this part reads a legalized database, CHANNEL_DB (make checks-final: the final layout), and says
# so when none is given.
if {[info exists ::env(CHANNEL_DB)]} {
  if {![file exists $::env(CHANNEL_DB)]} {
    error "missing input $::env(CHANNEL_DB)"
  }
  set block [load $::env(CHANNEL_DB)]
  set channels {}
  foreach blockage [$block getBlockages] {
    lappend channels [$blockage getBBox]
  }
  if {![llength $channels]} {
    fail "$::env(CHANNEL_DB) has no channel blockage"
  }
  set inside 0
  set example ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $channels {
      if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] &&
          [$box yMin] < [$area yMax]} {
        incr inside
        if {$example eq ""} {
          set example [$inst getName]
        }
        break
      }
    }
  }
  if {$inside} {
    fail "$inside cells stand in the channels of $::env(CHANNEL_DB), $example among them"
  } else {
    pass "no cell but taps and fillers in the channels of $::env(CHANNEL_DB)"
  }
} else {
  puts "not checked: cells in the channels, which needs a legalized database (CHANNEL_DB)"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passes"
