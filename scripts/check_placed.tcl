set results build/flow/results/asap7/attn_engine/base
set mode $::env(CHECK_MODE)
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_3_place_gp.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# LIBRARIES
# Slow corner of every flavour the flow uses, and the memories' own views.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach pattern [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                     SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}
if {![file exists $placed]} {
  error "no placed database $placed"
}
read_db $placed
set block [ord::get_db_block]

# CONSTRAINTS
# The mode's SDC is read alone. Any warning while reading (a name that matches nothing among them) or
# from check_setup (an unconstrained endpoint, an unclocked register, a loop) fails the check. Inputs
# without an input delay are left to signoff's early run, since the resets carry a maximum delay instead.
sta::redirect_string_begin
set status [catch {read_sdc constraints/$mode.sdc} message]
set text [sta::redirect_string_end]
if {$status} {
  fail "$mode: reading the SDC stopped: $message"
}
foreach line [split $text "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*not found*" $line]} {
    fail "$mode: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  fail "$mode: check_setup reports:\n$text"
} else {
  puts "$mode: constraints read cleanly, check_setup is clean"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "expected 7 macros, found [llength $macros]"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on its supply net, and the grid reaches every fixed instance.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins in all are not on their net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid on $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures on $placed in $mode"
  exit 1
}
puts "check_placed: $placed passes in $mode"
