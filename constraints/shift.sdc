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
set scan_inputs [get_ports {scan_en scan_in[*] test_mode}]
set_input_delay {*}$core_edge -max 2000 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs

set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
