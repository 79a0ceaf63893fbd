# SETUP
foreach name {LATENCY_DB LATENCY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "score_latency: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(LATENCY_DB)]} {
  puts "score_latency: FAIL, $::env(LATENCY_DB) not found"
  exit 1
}
read_db $::env(LATENCY_DB)
set block [ord::get_db_block]
set last_stage 12

# ALLOWED SOURCES
# Registers and ports outside the score path that may feed a stage, with the stages they feed.
# score_s11_max is the running maximum, the only loop, and holds the state of earlier tokens, so it adds
# no cycle to a token's path. score_s1_hold keeps the part of an earlier key word that a recent lane cycle
# shares with the next, and the token's last word still reaches stage 1 from score_s0_key. The weight
# bank and the slot's block exponent and bias are written before a group's compute starts and stay
# fixed through it. The core reset reaches the valid bits through its synchronizer, which test_mode
# bypasses from the rst_n port.
set allowed {
  u_softmax.score_s11_max          {11}
  u_score.score_s1_hold            {1}
  u_folder.gen_bank*               {1}
  u_sequencer.slot_exp             {6}
  u_sequencer.slot_bias            {6}
  u_sequencer.slot_bias_exp        {6}
  u_core_reset.*                   {1 2 3 4 5 6 7 8 9 10 11 12}
  rst_n                            {1 2 3 4 5 6 7 8 9 10 11 12}
  test_mode                        {1 2 3 4 5 6 7 8 9 10 11 12}
}

# Synthesis maps the exp2 table to a ROM and moves the stage 11 address register to the ROM's output,
# so table_value is a stage 11 register under another name. It is checked as one.
set renamed {
  u_softmax.table_value            11
}

proc register_name {inst} {
  set name [$inst getName]
  regsub -all {\\?\[[0-9]+\\?\]} $name "" name
  regsub {^(.*)_reg[^.]*$} $name {\1} name
  return $name
}

proc stage_of {name} {
  global renamed
  if {[dict exists $renamed $name]} {
    return [dict get $renamed $name]
  }
  if {[regexp {(^|\.)score_s([0-9]+)_} $name -> _ stage]} {
    return $stage
  }
  return ""
}

proc is_register {master} {
  return [expr {[$master isSequential] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# FAN-IN CONES
# A cone is followed from a register's D pin back through combinational cells to registers, macros,
# ports and tie cells. The scan inputs are left out: SI belongs to the chain, SE to the shift mode.
set cone_cache [dict create]

proc net_sources {net} {
  global cone_cache
  set key [$net getId]
  if {[dict exists $cone_cache $key]} {
    return [dict get $cone_cache $key]
  }
  dict set cone_cache $key {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set sources [$bterm getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set sources "macro:[$inst getName]" 1
    } elseif {[is_register $master]} {
      dict set sources [register_name $inst] 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [dict keys [net_sources [$input getNet]]] {
            dict set sources $source 1
          }
        }
      }
    }
  }
  dict set cone_cache $key $sources
  return $sources
}

# STAGES
array set stage_registers {}
array set stage_sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  set name [register_name $inst]
  set stage [stage_of $name]
  if {$stage eq ""} {
    continue
  }
  lappend stage_registers($stage) $name
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    puts "score_latency: FAIL, register [$inst getName] has no connected D pin"
    exit 1
  }
  foreach source [dict keys [net_sources [$data getNet]]] {
    lappend stage_sources($stage) [list $name $source]
  }
}

set report [open $::env(LATENCY_REPORT) w]
set failed 0
proc fail {message} {
  global report failed
  puts $report "FAIL $message"
  set failed 1
}

if {![info exists stage_registers(0)]} {
  fail "no key read register score_s0_*"
}
set probability 0
foreach name [lsort -unique [expr {[info exists stage_registers(12)] ? $stage_registers(12) : {}}]] {
  if {[string match *score_s12_prob $name]} {
    set probability 1
  }
}
if {!$probability} {
  fail "no probability register score_s12_prob"
}

# Each source of stage N must be stage N-1, the register itself (a hold or an accumulate), or an
# allowed source for stage N. Every stage needs stage N-1 among its sources.
puts $report "stage registers links_from_previous allowed_outside"
for {set stage 1} {$stage <= $last_stage} {incr stage} {
  if {![info exists stage_registers($stage)]} {
    fail "stage $stage has no score_s${stage}_* register"
    continue
  }
  set registers [lsort -unique $stage_registers($stage)]
  set previous 0
  set outside {}
  foreach pair [lsort -unique $stage_sources($stage)] {
    lassign $pair name source
    set from [stage_of $source]
    if {$from ne "" && $from == $stage - 1 && ![string match *score_s11_max $source]} {
      incr previous
      continue
    }
    if {$source eq $name} {
      continue
    }
    set matched 0
    foreach {pattern stages} $allowed {
      if {[string match $pattern $source] && [lsearch -exact $stages $stage] >= 0} {
        set matched 1
        lappend outside $source
        break
      }
    }
    if {!$matched} {
      fail "stage $stage register $name is fed by $source"
    }
  }
  if {$previous == 0} {
    fail "stage $stage is not fed by stage [expr {$stage - 1}]"
  }
  puts $report "$stage [llength $registers] $previous [join [lsort -unique $outside] ,]"
}
# PATH
# Walked back from score_s12_prob one stage at a time, the score path must reach the key word in
# score_s0_key after exactly 12 stages.
set current {}
foreach name [lsort -unique [expr {[info exists stage_registers(12)] ? $stage_registers(12) : {}}]] {
  if {[string match *score_s12_prob $name]} {
    lappend current $name
  }
}
for {set stage $last_stage} {$stage >= 1 && [llength $current]} {incr stage -1} {
  set next {}
  foreach pair [expr {[info exists stage_sources($stage)] ? $stage_sources($stage) : {}}] {
    lassign $pair name source
    set from [stage_of $source]
    if {[lsearch -exact $current $name] >= 0 && $from ne "" && $from == $stage - 1
        && ![string match *score_s11_max $source]} {
      lappend next $source
    }
  }
  set current [lsort -unique $next]
}
if {[lsearch -glob $current *score_s0_key] < 0} {
  fail "score_s12_prob does not reach score_s0_key through stages 11 to 1"
} else {
  puts $report "path score_s12_prob back to [join $current ,]"
}
close $report

set text [open $::env(LATENCY_REPORT) r]
puts -nonewline [read $text]
close $text
if {$failed} {
  puts "score_latency: FAIL"
  exit 1
}
puts "score_latency: PASS, $last_stage register stages from score_s0 to score_s12_prob"
