# Writes every placed instance's box and unit (the first part of a register's name) for layout_picture.py.
foreach name {PICTURE_DB PICTURE_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout_dump: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match "*TAP*" [$master getName]] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] "./"] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $out
puts "layout_dump: wrote $::env(PICTURE_BOXES)"
