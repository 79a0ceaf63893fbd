source flow/scan_flops.tcl

# SCAN FLOPS
# scan_replace crashes on this platform, and an in-place swap needs equal pins, so each flop is rebuilt
# under its own name as the scan flop of the same drive, which has the same inverted output. This runs
# on the written floorplan (FLOORPLAN_DB), outside the flow's session, whose constraints would keep the
# old flops. The SDC written beside the database names flops by name and finds the new ones. SE goes to
# scan_en here, and SI is stitched after global placement.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops are now SDFH"
write_db $::env(FLOORPLAN_DB)
