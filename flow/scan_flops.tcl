# Plain flops are swapped for the scan flop of the same drive and flavour. The first stage of each
# synchronizer is left out, since a chain through it would give it a second load, and flops with an
# asynchronous reset have no scan twin.
proc scan_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    return ""
  }
  if {[string match {*.sync_stage1_reg} [$inst getName]]} {
    return ""
  }
  return [[$master getLib] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}
