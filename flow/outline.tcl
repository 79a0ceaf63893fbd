source flow/scan_flops.tcl

# AREA WITH SCAN FLOPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
# The floorplan step removes the synthesis buffers, so they are not counted.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} {
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
    incr scan_flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Height in whole row pairs, so both rails of the last row are full, and width in multiples of four sites.
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION_TARGET)}]
set core_width [expr {sqrt($core_area * $::env(ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {ceil($core_width / 0.216) * 0.216}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "Outline: cells %.1f um2 with %d scan flops, macros %.1f um2, utilization %.2f%%" \
  $cell_area $scan_flops $macro_area $utilization]
