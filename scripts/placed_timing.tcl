set results build/flow/results/asap7/attn_engine/base
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set spef [expr {[info exists ::env(PLACED_SPEF)] ? $::env(PLACED_SPEF) : "build/flow/placed_slow.spef"}]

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
read_sdc constraints/func.sdc

# PARASITICS
# Wires are estimated from placement with the platform's layer values. The SPEF feeds the stage report.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $spef

# REPORTS
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
