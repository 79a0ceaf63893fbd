# SETUP
foreach name {SLVT_DB SLVT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slvt_share: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(SLVT_DB)]} {
  puts "slvt_share: FAIL, $::env(SLVT_DB) not found"
  exit 1
}
read_db $::env(SLVT_DB)
set block [ord::get_db_block]
set limit_pct 28.0

# COUNT
# Macros, tap, fill and decap cells are left out. Every other master must name its flavour.
set cells 0
set slvt 0
array set flavours {LVT 0 RVT 0 SLVT 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { incr flavours(SLVT) }
    {_ASAP7_75t_L$}  { incr flavours(LVT) }
    {_ASAP7_75t_R$}  { incr flavours(RVT) }
    default {
      puts "slvt_share: FAIL, master $name of [$inst getName] has no ASAP7 flavour suffix"
      exit 1
    }
  }
  incr cells
}
if {$cells == 0} {
  puts "slvt_share: FAIL, no standard cells in $::env(SLVT_DB)"
  exit 1
}

# REPORT
set share [expr {100.0 * $flavours(SLVT) / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
set report [open $::env(SLVT_REPORT) w]
puts $report "database $::env(SLVT_DB)"
puts $report "cells $cells"
foreach flavour {LVT RVT SLVT} {
  puts $report "$flavour $flavours($flavour) [format %.2f [expr {100.0 * $flavours($flavour) / $cells}]]%"
}
puts $report "slvt_share [format %.2f $share]% limit [format %.1f $limit_pct]% $verdict"
close $report

set text [open $::env(SLVT_REPORT) r]
puts -nonewline [read $text]
close $text
puts "slvt_share: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
