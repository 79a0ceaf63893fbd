# CLOCK GROUPS
# A flop belongs to the clock gate that drives its clock through buffers, or to the clock port when no
# gate does.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![string match BUF* $master]} {
      return [list none ""]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
}

proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [clock_source $clock_pin] kind name
    if {$kind eq "none"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend groups [list $kind $name] $arrival
  }
  return $groups
}

proc group_mean {arrivals} {
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# The clock port behind each gate, so that each clock is balanced on its own.
proc gate_port {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  lassign [clock_source [$gate findITerm CLK]] kind name
  while {$kind eq "gate"} {
    lassign [clock_source [[[ord::get_db_block] findInst $name] findITerm CLK]] kind name
  }
  return $name
}
