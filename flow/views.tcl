# LIBRARIES
# One view a session: the slow model with the layout views and the functional constraints, the fast
# model, and the shift constraints. With both corners loaded, the fast model takes the slow
# clock-to-output.
set view $::env(VIEW_STEP)
set tag [dict get {slow SS fast FF shift SS} $view]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach pattern [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                     OA_${flavour}_${tag}_nldm_211120.lib.gz SEQ_${flavour}_${tag}_nldm_220123.lib \
                     SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

# DESIGN
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_DIR)
file mkdir $out
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
set mode [expr {$view eq "shift" ? "shift" : "func"}]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# CONSTRAINTS
# Written as resolved, so the port budgets name their reference registers.
if {$view ne "fast"} {
  write_sdc $out/attn_engine_$mode.sdc
  puts "views: wrote $out/attn_engine_$mode.sdc"
}
if {$view eq "shift"} {
  exit
}

# TIMING MODEL
# The port drivers come out of the model, since its user adds a driver of its own. The clock port's
# driver would otherwise be counted into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name attn_engine_$tag -cell_name attn_engine $out/attn_engine_$tag.lib
puts "views: wrote $out/attn_engine_$tag.lib"

# LAYOUT VIEWS
# The scan netlist is the flow's final netlist, without fill, taps and other cells that have no logic.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/attn_engine.lef
  file copy -force $results/6_final.v $out/attn_engine.v
  file copy -force $results/6_final.spef $out/attn_engine.spef
  file copy -force $results/6_final.gds $out/attn_engine.gds
  puts "views: wrote LEF, scan netlist, SPEF and GDS to $out"
}
