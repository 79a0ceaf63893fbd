# BROADCAST TREES ON THE ROUTED DATABASE
# Sourced by flow/eco.tcl after flow/scan_enable_eco.tcl, whose se_* procedures it uses, inside the
# incremental global route and timed on sign-off's parasitics.
# Placement's repair buffers a net of many loads along its Steiner tree, each buffer driving its
# neighbourhood and the next buffer, and the chain it leaves on a net that fans out across the lanes is
# slow at its far end. In run r24, 81 of the 147 worst setup paths at SS lay behind ten buffers in series
# on the key-lane select (behind `u_sequencer.key_lane_index[0]_reg`, worst -99.4 ps), and the same tree
# held the worst path of run r26's routed database before its threshold-voltage stage (-84.8 ps: 38
# buffers, 12 in series, 513 loads). The repair that follows does not take such a chain apart.
# Each driver (a cell other than a buffer or a memory) whose output net carries buffers more than
# broadcast_depth deep and has negative setup slack at that output is handed, worst first, to the
# resizer's rip-up and rebuffer (rsz::fully_rebuffer), which removes the net's buffer tree and builds a
# timing-driven one from the loads' required times. At most broadcast_limit nets are rebuilt, since each
# takes about five minutes. On run r26's database, rebuilding the two key-lane select nets at the head of
# that path took its slack from -84.8 ps to -30.3 ps and the total negative slack at SS from -7.25 ns to
# -5.61 ns before repair (paths reported through the drivers).
# In a later round (the global routes loaded from the input's guides, ECO_SEGMENTS empty) the rip-up
# stopped the round: on run r26's second-round database (run r27, a third round) the first two nets were
# rebuilt and the third, the key-lane select's inverted net, stopped the global router with GRT-0703 (no
# segment found in the routing that connects to the pin position) during its rip-up. In the first round
# the routes are the global-route stage's own segments, on the placement they were made for. The step
# therefore runs in the first round only.
set broadcast_depth 5
set broadcast_limit 8

proc broadcast_tree {net} {
  # Buffers in the tree, deepest run of them in series, and loads other than buffers.
  set buffers 0
  set deepest 0
  set loads 0
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] node depth
    set queue [lrange $queue 1 end]
    foreach sink [se_sinks $node] {
      set inst [$sink getInst]
      if {![se_is_buffer $inst]} {
        incr loads
        continue
      }
      incr buffers
      set deepest [expr {max($deepest, $depth + 1)}]
      set output [[se_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$depth + 1}]]
      }
    }
  }
  return [list $buffers $deepest $loads]
}

set broadcast_roots {}
set broadcast_deep 0
set broadcast_candidates [$block getInsts]
if {$::env(ECO_SEGMENTS) eq ""} {
  puts "broadcast_eco: later round, no tree rebuilt"
  set broadcast_candidates {}
}
foreach inst $broadcast_candidates {
  if {[se_is_buffer $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set buffered 0
    foreach sink [se_sinks $net] {
      if {[se_is_buffer [$sink getInst]]} {
        set buffered 1
        break
      }
    }
    if {!$buffered || [lindex [broadcast_tree $net] 1] <= $broadcast_depth} {
      continue
    }
    incr broadcast_deep
    set slack [get_property [clock_eco_pin $iterm] slack_max]
    if {![string is double -strict $slack]} {
      error "broadcast_eco: no setup slack at [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$slack < 0} {
      lappend broadcast_roots [list $slack [get_full_name [clock_eco_pin $iterm]]]
    }
  }
}
set broadcast_roots [lsort -real -index 0 $broadcast_roots]
puts "broadcast_eco: $broadcast_deep nets carry buffers more than $broadcast_depth deep, [llength $broadcast_roots] of them with negative setup slack at the driver"

set broadcast_rebuilt 0
foreach root [lrange $broadcast_roots 0 [expr {$broadcast_limit - 1}]] {
  set pin [get_pins [lindex $root 1]]
  set slack_before [get_property $pin slack_max]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  lassign [broadcast_tree $net] buffers_before deepest_before loads
  rsz::fully_rebuffer $pin
  # The rebuffered net keeps the driver's pin; its name may change with the new tree.
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  lassign [broadcast_tree $net] buffers_after deepest_after loads_after
  if {$loads_after != $loads} {
    error "broadcast_eco: [lindex $root 1] drove $loads loads before its rebuffer and $loads_after after"
  }
  puts [format "broadcast_eco: %s: %d loads, %d buffers %d deep before, %d buffers %d deep after; setup slack at the driver %.1f ps before, %.1f ps after" \
    [lindex $root 1] $loads $buffers_before $deepest_before $buffers_after $deepest_after $slack_before \
    [get_property $pin slack_max]]
  incr broadcast_rebuilt
}
puts "broadcast_eco: $broadcast_rebuilt trees rebuilt"
report_worst_slack -max
report_tns
