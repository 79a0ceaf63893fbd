# SETUP
foreach name {SCAN_NETLIST SCAN_CHAIN_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_chains: FAIL, $name is not set"
    exit 1
  }
}
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design attn_engine
set block [ord::get_db_block]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
if {![llength $scan_flops]} {
  puts "scan_chains: FAIL, the netlist has no scan flops"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TRACE
# Each chain is followed backwards from its scan_out port, one driver at a time. Buffers pass, inverters
# and scan flops (SI to QN) invert, and any other cell breaks the chain.
set failed 0
set chains {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan_chains: FAIL, scan_out\[$chain\] is missing or unconnected"
    set failed 1
    continue
  }
  set net [$port getNet]
  set flops 0
  set inversions 0
  set error ""
  while {1} {
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$chain\]"} {
        set error "reaches port $source"
      }
      break
    }

    set iterm [driver_of $net]
    if {$iterm eq ""} {
      set error "net [$net getName] has no driver"
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        set error "flop $name is met twice"
        break
      }
      dict set seen $name $chain
      incr flops
      incr inversions
      set input SI
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[string match INV* $master]} {
      incr inversions
      set input A
    } else {
      set error "passes through $master [$inst getName]"
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      set error "pin $input of [$inst getName] is unconnected"
      break
    }
  }

  if {$error ne ""} {
    puts "scan_chains: FAIL, chain $chain $error after $flops flops"
    set failed 1
    continue
  }
  lappend chains [list $chain $flops [expr {$inversions % 2}]]
  puts "scan_chains: chain $chain has $flops flops and $inversions inversions"
}

# COVERAGE
set missing 0
foreach name $scan_flops {
  if {![dict exists $seen $name]} {
    incr missing
    if {$missing <= 5} {
      puts "scan_chains: FAIL, scan flop $name is on no chain"
    }
  }
}
if {$missing} {
  puts "scan_chains: FAIL, $missing of [llength $scan_flops] scan flops are on no chain"
  set failed 1
}

# The chain file holds one line a chain: index, flops, inversion parity.
set file [open $::env(SCAN_CHAIN_FILE) w]
foreach entry $chains {
  puts $file [join $entry " "]
}
close $file
if {$failed} {
  exit 1
}
puts "scan_chains: PASS, [llength $scan_flops] scan flops on $chain_count chains"
