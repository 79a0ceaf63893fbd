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
# The outline is frozen in the configuration. The utilization that the netlist gives inside it is reported.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: core %.3f x %.3f um, die %s um" $core_width $core_height $::env(DIE_AREA)]
puts [format "Outline: cells %.1f um2 with %d scan flops, macros %.1f um2, utilization %.2f%%" \
  $cell_area $scan_flops $macro_area $utilization]
