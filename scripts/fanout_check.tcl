# SETUP
foreach name {FANOUT_DB FANOUT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "fanout_check: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(FANOUT_DB)]} {
  puts "fanout_check: FAIL, $::env(FANOUT_DB) not found"
  exit 1
}
read_db $::env(FANOUT_DB)
set block [ord::get_db_block]
set limit 24

# LANE-WIDE REGISTERS
# The value scale word with its four lane multiples and the shift h are the broadcast registers of the value
# lanes. The value lane phase is the one-hot code block, the recent and pair selects of the lane operands,
# the sum group (binary and one-hot), the one-hot slice, the hold, forward and shift selects with the sign
# fill of a shift of 32 or 33, and the read select of the sums. The score lane phase is the one-hot code
# block and recent step with the sign select and the hold of a shared key word. The row exponent is
# subtracted in every lane of both sides. The lane selects are the sequencer's one-hot weight block select
# with the two half selects, the lane-cycle fields that the score lanes decode, the key and value slot
# selects, and the folder's job slot, entry index and bank write, which reach every lane's weights. A clone
# keeps its register's name as a prefix, so the patterns find it as well.
set groups {
  "value scale word" {u_value.broadcast_scale* u_value.broadcast_negative* u_value.broadcast_zero*
                      u_value.lane5_once* u_value.lane5_thrice* u_value.lane5_minus*}
  "shift h"          {u_value.broadcast_shift* u_value.broadcast_drop*}
  "value lane phase" {u_value.lane2_code4* u_value.lane2_code2* u_value.lane2_recent* u_value.lane2_index*
                      u_value.lane2_pair* u_value.lane3_recent* u_value.lane4_group* u_value.lane4_select*
                      u_value.lane4_hold* u_value.lane4_forward* u_value.lane4_shift* u_value.lane4_fill*
                      u_value.lane4_sign_kept* u_value.scale_slice* u_value.lane5_group*
                      u_value.lane5_high_select* u_value.lane5_low_select* u_value.read_select*}
  "score lane phase" {u_score.score_s0_code4* u_score.score_s0_code2* u_score.score_s0_step*
                      u_score.score_s0_signed* u_score.score_s0_hold*}
  "row exponent"     {u_score.score_s0_info* u_value.row_exp*}
  "lane selects"     {u_sequencer.key_lane_bank_select* u_sequencer.key_lane_low_odd*
                      u_sequencer.key_lane_high_even* u_sequencer.key_lane_index* u_sequencer.key_lane_step*
                      u_sequencer.key_lane_width* u_sequencer.key_lane_recent* u_sequencer.key_lane_slot*
                      u_sequencer.value_lane_slot* u_folder.job_slot* u_folder.m1_index*
                      u_folder.write_entry* u_folder.write_data*}
}

# LANE DATA
# A gate is a decode of selects when nothing behind it, through other gates, comes from a register bus of
# more than 8 bits, a macro or an input port. The widest select, the one-hot weight block select at 32
# lanes, has 8 bits, and a BF16 value already has 16. A gate is a lane gate when one of its inputs comes
# from a macro or a bus of more than 64 bits: the read words, the weight bank, the lane operands and the
# sums, each bus counted over all its lanes and entries. A word of one datapath (the bound V or the zero
# sum, 34 bits) is narrower, so a decode that serves only such a word is not a lane decode.
set select_bits 8
set lane_bits 64

proc is_register {master} {
  return [expr {[$master isSequential] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc bus_name {name} {
  regsub {_clone[0-9]+$} $name "" name
  regsub {_reg$} $name "" name
  regsub -all {\\?\[[0-9]+\\?\]} $name "" name
  return $name
}

set bus_bits [dict create]
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    set name [$inst getName]
    regsub {_clone[0-9]+$} $name "" name
    dict set bus_bits [bus_name $name] $name 1
  }
}
set bus_width [dict create]
dict for {bus names} $bus_bits {
  dict set bus_width $bus [dict size $names]
}

# carries_data: a source wider than the selects; carries_data with lane set: a lane source
set data_cache [dict create]
proc carries_data {net {lane 0}} {
  global data_cache bus_width select_bits lane_bits
  set key "$lane [$net getId]"
  if {[dict exists $data_cache $key]} {
    return [dict get $data_cache $key]
  }
  dict set data_cache $key 0
  set bits [expr {$lane ? $lane_bits : $select_bits}]
  set data 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && !$lane} {
      set data 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$data} {
      break
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set data 1
    } elseif {[is_register $master]} {
      set data [expr {[dict get $bus_width [bus_name [$inst getName]]] > $bits}]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [carries_data [$input getNet] $lane]} {
          set data 1
          break
        }
      }
    }
  }
  dict set data_cache $key $data
  return $data
}

proc is_lane_gate {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [carries_data [$input getNet] 1]} {
      return 1
    }
  }
  return 0
}

# LOADS
# Loads are counted through buffers and inverters, since a repair tree spreads a register's fanout but does
# not split it, and through every decode of selects that reaches more than the limit of lane gates, since
# cloning the register does not split a decode either. A decode that feeds only registers is the stage
# ahead of a select, and the D pins of that select's clones are not lanes. Each load pin is counted once. A
# pin is kept as L (lane gate), W (other gate) or R (register, macro or port) with its id. Direct loads are
# the pins on the register's own output net.
set load_cache [dict create]
proc net_loads {net depth} {
  global load_cache limit
  if {$depth > 64} {
    error "buffer or decode chain deeper than 64 on [$net getName]"
  }
  set key [$net getId]
  if {[dict exists $load_cache $key]} {
    return [dict get $load_cache $key]
  }
  set pins [dict create]
  foreach bterm [$net getBTerms] {
    dict set pins "R [$bterm getName]" 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach pin [net_loads [$output getNet] [expr {$depth + 1}]] {
          dict set pins $pin 1
        }
      }
      continue
    }
    set decoded {}
    if {![is_register $master] && ![$master isBlock]} {
      set decode 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [carries_data [$input getNet]]} {
          set decode 0
          break
        }
      }
      if {$decode} {
        set below [dict create]
        set lanes 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach pin [net_loads [$output getNet] [expr {$depth + 1}]] {
              if {![dict exists $below $pin] && [string index $pin 0] eq "L"} {
                incr lanes
              }
              dict set below $pin 1
            }
          }
        }
        if {$lanes > $limit} {
          set decoded [dict keys $below]
        }
      }
    }
    if {[llength $decoded]} {
      foreach pin $decoded {
        dict set pins $pin 1
      }
    } elseif {[is_register $master] || [$master isBlock]} {
      dict set pins "R [$iterm getId]" 1
    } elseif {[is_lane_gate $inst]} {
      dict set pins "L [$iterm getId]" 1
    } else {
      dict set pins "W [$iterm getId]" 1
    }
  }
  dict set load_cache $key [dict keys $pins]
  return [dict keys $pins]
}

proc buffered_loads {net depth} {
  if {$depth > 64} {
    error "buffer chain deeper than 64 on [$net getName]"
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [buffered_loads [$output getNet] [expr {$depth + 1}]]
    } else {
      incr count
    }
  }
  return $count
}

proc direct_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set registers {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  foreach {group patterns} $groups {
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers [list $group $pattern $inst]
        dict incr matched $pattern
        set listed 1
        break
      }
    }
    if {$listed} {
      break
    }
  }
}

# REPORT
set report [open $::env(FANOUT_REPORT) w]
puts $report "group register direct_loads buffered_loads loads limit verdict"
set failed 0
set over 0
set worst 0
set pattern_worst [dict create]
foreach entry [lsort -index 0 $registers] {
  lassign $entry group pattern inst
  set direct 0
  set buffered 0
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr direct [direct_loads $net]
      incr buffered [buffered_loads $net 0]
      foreach pin [net_loads $net 0] {
        dict set pins $pin 1
      }
    }
  }
  set loads [dict size $pins]
  set verdict PASS
  if {$loads > $limit} {
    set verdict FAIL
    set failed 1
    incr over
  }
  if {$loads > $worst} {
    set worst $loads
  }
  if {![dict exists $pattern_worst $pattern] || $loads > [lindex [dict get $pattern_worst $pattern] 1]} {
    dict set pattern_worst $pattern [list [$inst getName] $loads]
  }
  puts $report "{$group} [$inst getName] $direct $buffered $loads $limit $verdict"
}

puts $report ""
puts $report "group pattern registers worst_register worst_loads verdict"
foreach {group patterns} $groups {
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
      puts $report "{$group} $pattern 0 none - FAIL"
      set failed 1
      continue
    }
    lassign [dict get $pattern_worst $pattern] name loads
    puts $report "{$group} $pattern [dict get $matched $pattern] $name $loads\
      [expr {$loads > $limit ? "FAIL" : "PASS"}]"
  }
}
close $report

set text [open $::env(FANOUT_REPORT) r]
set lines [split [read $text] "\n"]
close $text
set summary [lsearch -exact $lines "group pattern registers worst_register worst_loads verdict"]
foreach line [lrange $lines $summary end] {
  if {$line ne ""} {
    puts $line
  }
}
if {$failed} {
  puts "fanout_check: FAIL, $over of [llength $registers] registers over the limit, worst $worst loads, limit $limit"
  exit 1
}
puts "fanout_check: PASS, [llength $registers] registers, worst $worst loads, limit $limit"
