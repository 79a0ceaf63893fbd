# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

# TEST PINS
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# SCAN OUTPUTS
# The chain outputs carry data only while scan_en is high, and the shift mode times them.
set_false_path -to [get_ports {scan_out[*]}]
