# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

# TEST PINS
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# SCAN PORTS
# The chains carry data only in shift mode, which times them against its own clock. Here they get the
# cache stream's budget, so no port is left without one. The last chain holds the clk_reg flops, so its
# ports count from clk_reg.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 410 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$register_edge -max 410 [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[7]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 410 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$register_edge -max 410 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[7]}]
