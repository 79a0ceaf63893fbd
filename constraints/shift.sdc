# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# TEST PINS
# The tester holds test_mode high for the whole test session, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts, and with the synchronizers bypassed nothing
# else would time them.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_reg_n]

source constraints/common.sdc

# SCAN PORTS
# Chain 7 holds the register port's flops and shifts on clk_reg. The other chains shift on clk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$register_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[7]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$register_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[7]}]
