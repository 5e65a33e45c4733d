# -----------------------------------------------------------------------------
# tiny_top.func.sdc  Test parent, functional mode
# -----------------------------------------------------------------------------
create_clock -name xclk -period 640 [get_ports xclk]
create_clock -name fclk -period 833 [get_ports fclk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock xclk 100 [get_ports {din scan_in[*]}]

# Scan inputs reach scan input pins alone
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  1 -from [get_ports {scan_in[*]}]
