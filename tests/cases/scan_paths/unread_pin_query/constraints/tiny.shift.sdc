# -----------------------------------------------------------------------------
# tiny.shift.sdc  Test block, scan shift mode
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {xclk fclk}]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {din scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {dout scan_out[*]}]

# Reset pin
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings on their D pins
set register_data [get_pins -of_objects [all_registers -level_sensitive] -filter {lib_pin_name == D}]

set_max_delay 600 -ignore_clock_latency -from [get_cells {storage_q*}] -to $register_data
set_false_path -hold -from [get_cells {storage_q*}] -to $register_data

set_max_delay 600 -ignore_clock_latency -to [get_pins {sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {sync.stage1_q*/D}]
