# -----------------------------------------------------------------------------
# tiny.func.sdc  Test block, functional mode
# -----------------------------------------------------------------------------
create_clock -name xclk -period 640 [get_ports xclk]
create_clock -name fclk -period 833 [get_ports fclk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

set_input_delay -clock xclk 100 [get_ports {din scan_in[*]}]
set_output_delay -clock xclk 100 [get_ports {dout scan_out[*]}]

# Scan inputs reach scan input pins alone
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  1 -from [get_ports {scan_in[*]}]

# Lockup latches feed scan input pins alone
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
    set_max_delay 4000 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}

# Reset pin
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossing from fclk to xclk
set_max_delay 600 -ignore_clock_latency -from [get_cells {storage_q*}] -to [get_pins {sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {storage_q*}] -to [get_pins {sync.stage1_q*/D}]
