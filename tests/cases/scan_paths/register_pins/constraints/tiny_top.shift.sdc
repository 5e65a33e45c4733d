# -----------------------------------------------------------------------------
# tiny_top.shift.sdc  Test parent, scan shift mode
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Reset pin
set_false_path -hold -from [get_ports rst_n]

set register_data [get_pins */D]
set_false_path -hold -to $register_data
