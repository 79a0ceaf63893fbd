read_db $::env(BAD_SOURCE_DB)
# CLOCK GATES OF THE REGISTER PORT
# Their flops are moved to the ungated clock, which leaves the unit without a gated flop.
set block [ord::get_db_block]
set clock_net [$block findNet clk_reg]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_reg_port.* [$inst getName]] || ![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $clock_net
      incr moved
    }
  }
}
puts "moved $moved clock pins"
write_db $::env(BAD_DB)
