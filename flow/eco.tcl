# ROUTED-DATABASE STAGE (one round; the Makefile runs ECO_ROUNDS of them)
# Slew, capacitance, setup and hold are repaired on the routed database, timed on the sign-off command's
# own extracted parasitics of that database (ECO_PARASITICS: its SS.spef for the slow corner and FF.spef
# for the fast one). The flow's extract_parasitics does not annotate the timer (the stock final report
# writes and reads back a SPEF for that reason): timed after it, run r9's routed database read setup
# +73.7 ps where sign-off read -329.3 ps (run r11).
# The changed nets get their global routes, which detailed routing follows, from an incremental global
# route. A routed database has no global routes (the global router skips nets that have wires): with the
# global routes as the source of estimates, repair stopped with RSZ-0074 at its first move on the
# platform's gcd design, and without any global route the router's hooks crashed at the first changed
# connection. The incremental route therefore starts from global routes read back: in round 1 those of
# the global-route stage, as segments (ECO_SEGMENTS: 5_1_grt.segs, written by flow/grt_segments.tcl); in a
# later round (ECO_SEGMENTS empty) the guides that the input database keeps from the previous round's
# incremental route, which its detailed route followed. ECO_INPUT names the round's input database in the
# results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
# Each stock stage sets the cells not to use itself. Without this, run r14's hold repair used the platform's
# HB*xp* hold buffers, one of which drove 26 fF.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CELLS BEFORE REPAIR
# A cell's state is its footprint, place, orientation and the net on each pin, so that swapped pins and
# loads moved behind a new buffer count as changes. The flavours of a cell (R, L and SL) share one layout,
# so a change of threshold voltage keeps the cell's wires.
proc eco_state {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list $footprint [$inst getLocation] [$inst getOrient] $pins]
}
set placed_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [eco_state $inst]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  dict set nets_before [$inst getName] $names
}

# GLOBAL ROUTES
remove_fillers
if {$::env(ECO_SEGMENTS) ne ""} {
  grt::read_segments $::env(ECO_SEGMENTS)
} else {
  # A fresh global route of the whole routed database detoured nets that the global-route stage had
  # routed directly (run r18: a clock net from 30 um to 341 um of wire), so a later round loads the
  # previous round's guides from the database (grt::have_routes loads them when the router has no routes).
  # The global router counts no usage for a net that has wires, so every signal net loses its wires first;
  # the stage routes every signal net afresh in any case (ROUTING below). Guides written to a file and
  # read back with read_guides lose their via layers: the incremental route then stopped with GRT-0265 (a
  # segment that is neither a line nor a via) on the first changed net that had one (run r20).
  set stripped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  if {![grt::have_routes]} {
    error "eco: $::env(ECO_INPUT) has no global routes to load"
  }
  puts "eco: global routes loaded from the guides of $::env(ECO_INPUT), $stripped nets lost their wires"
}
global_route -start_incremental

# SIGN-OFF PARASITICS
# The resizer builds its buffer trees from the source of the estimates: with the global routes as the
# source, it found no tree on any net (RSZ-0075 on 1,001 drivers in run r17, and no buffer inserted), so
# setup repair could only resize. The placement estimate is made first, as that source, and sign-off's
# parasitics then replace it on every net: the timer reads sign-off's figures exactly (run r17's routed
# database: -573.92 ps either way), and a net that repair changes is estimated from its Steiner tree.
# Clock nets route on M5 and above (MIN_CLK_ROUTING_LAYER), and the platform's clock estimate (51 ohm/um)
# is for the lower layers: a clock net that the stage splits is estimated on M5, as at the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set eco_parasitics $::env(ECO_PARASITICS)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $eco_parasitics/$file]} {
    error "eco: $eco_parasitics/$file is missing"
  }
  read_spef -corner $corner $eco_parasitics/$file
}
puts "eco: slack on sign-off's parasitics before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"

# STAGE RECOVERY
source flow/stage_recover.tcl

# REPAIR
source flow/clock_eco.tcl
source flow/scan_enable_eco.tcl
# Slew and capacitance first (run r6 left 574 pins over the slew limit at SS), then setup and hold.
repair_design_helper
repair_timing_helper
# Cells that repair left in place are locked while the new and resized ones are legalized, so that no
# neighbour moves and loses its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [eco_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  # No room near a new cell among locked neighbours: legalize with every cell free.
  puts "eco: legalization with locked cells failed ($message), again with all cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place during legalization"
check_placement -verbose

# CHANGED NETS
# The global router skips nets that have wires, so the nets of new, resized or moved cells lose theirs
# before the incremental global route ends.
set changed_nets [dict create]
set changed_insts {}
proc eco_take_nets {inst} {
  upvar changed_nets changed_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [eco_state $inst]} {
    continue
  }
  lappend changed_insts $inst
  eco_take_nets $inst
}
foreach inst_name [dict keys $placed_before] {
  if {[$block findInst $inst_name] ne "NULL"} {
    continue
  }
  foreach net_name [dict get $nets_before $inst_name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets $net_name $net
    }
  }
}

puts "eco: [llength $changed_insts] changed cells, [dict size $changed_nets] nets with changed pins"

proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
eco_destroy_wires [dict values $changed_nets]
# The new cells' nets can overflow the global grid locally (GRT-0116 in run r11); detailed routing,
# which follows, judges the wires themselves.
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# ROUTING
# Every signal net loses its wires, and the router starts afresh from the global routes, which the
# database keeps for every net. Routing only the changed nets and their neighbours among the old wires
# stopped with DRT-1231 (a pin without an access point, on a net that the stage had not touched) in runs
# r13, r14, r16 and r17, each time after 25 to 60 minutes, and the retry starts from the beginning; run
# r14's retry then kept 3,079 markers from its ninth iteration to its thirtieth. A whole detailed route of
# the same placement converged to no violation in eight iterations and 1 h 31 min (run r17).
set signal_nets {}
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    incr unguided
  }
  lappend signal_nets $net
}
if {$unguided} {
  error "eco: $unguided of [llength $signal_nets] signal nets have no global route to follow"
}
eco_destroy_wires $signal_nets
puts "eco: [llength $signal_nets] signal nets to route"
# A pin that the router finds without an access point stops it (DRT-1231). Its net loses its wires and
# routing starts again, a few times at most.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set route_attempt 1
while {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message] || $route_attempt >= 4} {
    error "eco: detailed routing failed: $message"
  }
  set log [open $route_log]
  set text [read $log]
  close $log
  set nets {}
  foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    regsub {/[^/]*$} $pin_name {} inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for the pin without access point"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "eco: DRT-1231 without a pin in $route_log"
  }
  eco_destroy_wires $nets
  incr route_attempt
  puts "eco: routing again (attempt $route_attempt) after [llength $nets] more nets lost their wires"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The slack after repair is sign-off's to measure, on its own extraction of this database.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
