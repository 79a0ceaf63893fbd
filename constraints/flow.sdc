# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

# TEST PINS
# The layout is repaired in one session for both modes. scan_en is left free, so the flow sees the shift
# paths from each scan flop into the next and repairs their hold at the functional clocks.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# SCAN PORTS
# scan_en changes only while the tester shifts, and the shift mode times it against its own 5 ns clocks.
# At the functional clock its setup paths would only pull repair onto a net of 16,000 loads.
set_input_delay {*}$core_edge -max 410 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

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
