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
# cache stream's budget, so no port is left without one.
set_input_delay {*}$core_edge -max 410 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
