# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so their arcs get 10% each way.
set typical_only_macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival clk_reg]

# CACHE STREAM
set stream_inputs [get_ports -filter "direction == input" s_axis_kv_*]
set_input_delay {*}$core_edge -max 410 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs

set_output_delay {*}$core_edge -max 410 [get_ports s_axis_kv_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_kv_tready]

# RESULTS
set result_outputs [get_ports -filter "direction == output" m_axis_out_*]
set_output_delay {*}$core_edge -max 365 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

set_input_delay {*}$core_edge -max 365 [get_ports m_axis_out_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_out_tready]

# REGISTER PORT
set register_inputs [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$register_edge -max 2000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs

set register_outputs [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register_edge -max 2000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# RESETS
# Each reset is asserted asynchronously. It reaches its reset synchronizer, the synchronizer that carries
# the assertion into the other domain, and the gate after its handshake output flops. Its paths are bounded
# to one period of its own clock and have no hold check.
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [get_property [get_clocks clk_reg] period] -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CROSSINGS
set core_period [get_property [get_clocks clk] period]
set synchronizer_inputs [get_pins -hierarchical *sync_stage1_reg/D]
# Each synchronizer's first stage samples a signal of the other clock. Its path is bounded to one core
# period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

set register_payload [get_cells {u_reg_port.cross_we_reg u_reg_port.cross_status_reg u_reg_port.cross_wdata*}]
# The register-side payload is held from the request until the acknowledge returns, and the core reads it
# only after the synchronized request. Its paths are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from $register_payload -to [get_clocks clk]
set_false_path -hold -from $register_payload -to [get_clocks clk]

set core_payload [get_cells u_reg_port.cross_rdata*]
# The core-side response is held from the acknowledge until the request falls, and the register side
# reads it only after the synchronized acknowledge. Same bound, no hold check.
set_max_delay -ignore_clock_latency $core_period -from $core_payload -to [get_clocks clk_reg]
set_false_path -hold -from $core_payload -to [get_clocks clk_reg]
