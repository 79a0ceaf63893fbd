set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel [expr {round($::env(CHANNEL_UM) * $dbu)}]

# Macros are found by the wrapper instance that holds them.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

# A macro can have its M4 pins between the M4 tracks, where the router cannot reach them, so it is moved
# onto the track grid, up or, against the north edge, down.
proc m4_pitch {} {
  set tracks [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

proc track_offset {inst} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set tracks [$grid getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($pitch - ($centre - $first) % $pitch) % $pitch}]
  }
  return 0
}

proc place_at {inst orientation x y} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  set offset [track_offset $inst]
  if {$y + $offset + [[$inst getMaster] getHeight] > [[[ord::get_db_block] getCoreArea] yMax]} {
    set offset [expr {$offset - [m4_pitch]}]
  }
  $inst setLocation $x [expr {$y + $offset}]
  if {[track_offset $inst] != 0} {
    error "[$inst getName] has pins off the M4 tracks"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  puts [format "Macro %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# CODE MACROS
# The code macros stand in the core corners with their pin edge facing the lanes. Each ping-pong pair is
# turned so that both read bands (rd_out, the low end of the pin edge) lie next to the gap between them.
set key_mem0 [find_macro u_key_mem0]
set key_mem1 [find_macro u_key_mem1]
set value_mem0 [find_macro u_value_mem0]
set value_mem1 [find_macro u_value_mem1]
set code_width [[$key_mem0 getMaster] getWidth]
set code_height [[$key_mem0 getMaster] getHeight]

place_at $key_mem0 MY $core_left [expr {$core_top - $code_height}]
place_at $key_mem1 R180 $core_left $core_bottom
place_at $value_mem0 R0 [expr {$core_right - $code_width}] [expr {$core_top - $code_height}]
place_at $value_mem1 MX [expr {$core_right - $code_width}] $core_bottom

# CHANNELS
# The 512 nets that leave each code macro on M4 turn onto vertical layers in front of it, so a placement
# blockage keeps that strip free of cells. The channels have no supply stacks (flow/pdn_channels.tcl), and a
# cell there draws its current along the rails from beyond the channel's far edge: with soft blockages the
# worst static drop on VSS (3.08%, run r21) sat at one of the 241 BUFx16f repair buffers that the resizer
# had put into the channels. The blockages are hard since run r23, and the rows inside them are cut, since
# the detailed placer's check fails on taps and end caps in a hard blockage.
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] || [$row_box xMax] <= [$box xMin] ||
        [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orientation [$row getOrient]
    lassign [$row getOrigin] x0 y0
    set x1 [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $x0) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y0 $orientation HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x0 + (([$box xMax] - $x0 + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($x1 - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y0 $orientation HORIZONTAL $east_sites $pitch
    }
  }
}
set key_front [expr {$core_left + $code_width}]
set value_front [expr {$core_right - $code_width}]
foreach macro [list $key_mem0 $key_mem1 $value_mem0 $value_mem1] {
  set box [$macro getBBox]
  if {[string match u_key* [$macro getName]]} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  cut_rows_in [$blockage getBBox]
}

# SMALL MACROS
# The scale, query and zero memories stand along the north edge. Scale and query memory stand back to
# back, two halos apart so that no row is left between them, and face a central gap with the zero
# memory. The gap is wide enough for rows that meet M9 straps of both nets, and it takes the clock pin.
set central_gap [expr {24 * $dbu}]
set centre [expr {($core_left + $core_right) / 2}]
set scale_mem [find_macro u_scale_mem]
set query_mem [find_macro u_query_mem]
set zero_mem [find_macro u_zero_mem]

set zero_x [expr {$centre + $central_gap / 2}]
set query_x [expr {$centre - $central_gap / 2 - [[$query_mem getMaster] getWidth]}]
set scale_x [expr {$query_x - 2 * $halo - [[$scale_mem getMaster] getWidth]}]
place_at $scale_mem R0 $scale_x [expr {$core_top - [[$scale_mem getMaster] getHeight]}]
place_at $query_mem MY $query_x [expr {$core_top - [[$query_mem getMaster] getHeight]}]
place_at $zero_mem R0 $zero_x [expr {$core_top - [[$zero_mem getMaster] getHeight]}]

# PINS
# Pins are spread evenly over a window of one edge, alternating between two layers, each on a track of
# its layer, in the order given.
proc track_near {layer_name horizontal position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set best [lindex $positions 0]
  foreach candidate $positions {
    if {abs($candidate - $position) < abs($best - $position)} {
      set best $candidate
    }
  }
  return $best
}

proc spread_pins {pins edge layers low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set horizontal [expr {$edge in {west east}}]
  set count [llength $pins]
  set step [expr {double($high - $low) / $count}]
  set depth 0.384
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / $micron}]
    set along [track_near $layer $horizontal [expr {round($low + ($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / $micron}] [expr {$along / $micron}]]
              set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / $micron}] [expr {$along / $micron}]]
              set size [list $depth $width] }
      north { set location [list [expr {$along / $micron}] [expr {[$die yMax] / $micron}]]
              set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Cache stream on the west edge, in the opening between the key macros less their halos
set stream [concat [ports s_axis_kv_tdata*] [ports s_axis_kv_tuser*] [ports s_axis_kv_tlast] \
  [ports s_axis_kv_tvalid] [ports s_axis_kv_tready]]
spread_pins $stream west {M4 M6} [expr {$core_bottom + $code_height + $halo}] \
  [expr {$core_top - $code_height - $halo}]

# Results on the east edge, in the opening between the value macros less their halos
set results [concat [ports m_axis_out_tdata*] [ports m_axis_out_tuser*] [ports m_axis_out_tlast] \
  [ports m_axis_out_tvalid] [ports m_axis_out_tready]]
spread_pins $results east {M4 M6} [expr {$core_bottom + $code_height + $halo}] \
  [expr {$core_top - $code_height - $halo}]

# Register port on the north edge, between the key channel and the scale memory
set register [concat [ports reg_req] [ports reg_we] [ports reg_addr*] [ports reg_wdata*] \
  [ports reg_ack] [ports reg_err] [ports reg_rdata*]]
spread_pins $register north {M5 M7} [expr {$key_front + $channel + $halo}] [expr {$scale_x - $halo}]

# Core clock and reset at the north centre, in the gap between query and zero memory
spread_pins [list rst_n clk] north {M5 M7} [expr {$query_x + [[$query_mem getMaster] getWidth] + $halo}] \
  [expr {$zero_x - $halo}]

# Register clock and reset, then test pins, between the zero memory and the value channel
set test [concat [ports clk_reg] [ports rst_reg_n] [ports test_mode] [ports scan_en] [ports scan_in*] \
  [ports scan_out*]]
spread_pins $test north {M5 M7} [expr {$zero_x + [[$zero_mem getMaster] getWidth] + $halo}] \
  [expr {$value_front - $channel - $halo}]
