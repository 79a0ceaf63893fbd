# SETUP
foreach name {GATES_DB GATES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_gates: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(GATES_DB)]} {
  puts "clock_gates: FAIL, $::env(GATES_DB) not found"
  exit 1
}
read_db $::env(GATES_DB)
set block [ord::get_db_block]
set units {u_unpacker u_folder u_sequencer u_score u_softmax u_value u_normalizer u_reg_port}

# COUNT
# A unit's gates are the ICG cells under its instance name, and its gated flops are the flops whose clock
# pin hangs on one of those gates' outputs through clock buffers.
proc clock_sinks {net depth} {
  if {$depth > 32} {
    error "clock buffer chain deeper than 32 on [$net getName]"
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr flops [clock_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[$master isSequential]} {
      incr flops
    }
  }
  return $flops
}

foreach unit $units {
  set gates($unit) 0
  set gated($unit) 0
}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![info exists gates($unit)]} {
    continue
  }
  incr gates($unit)
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    incr gated($unit) [clock_sinks [$output getNet] 0]
  }
}

# REPORT
set report [open $::env(GATES_REPORT) w]
set failed 0
foreach unit $units {
  set line [format "%-14s %4d gates %6d gated flops" $unit $gates($unit) $gated($unit)]
  if {$gates($unit) == 0 || $gated($unit) == 0} {
    append line "  FAIL"
    set failed 1
  }
  puts $report $line
  puts "clock_gates: $line"
}
close $report
if {$failed} {
  puts "clock_gates: FAIL, a unit has no clock gate with flops behind it"
  exit 1
}
puts "clock_gates: PASS, every unit has clock gates"
