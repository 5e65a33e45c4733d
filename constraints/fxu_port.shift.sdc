# -----------------------------------------------------------------------------
# fxu_port.shift.sdc  Port partition, scan shift mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The top drives scan_clk into the xclk port, and the pclk multiplexer selects
# the xclk port, so one clock reaches every register.
create_clock -name xclk -period 4000 [get_ports xclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: test_mode selects the xclk port for the pclk tree, and scan_en
# opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The PHY clock is not selected in shift mode and drives no register.
set_case_analysis 0 [get_ports pclk]

# -----------------------------------------------------------------------------
# Environment and derates
# -----------------------------------------------------------------------------
# One line per driver, so that the views for the top can be written without them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Ports (xclk, from the mean clock arrival)
# -----------------------------------------------------------------------------
# As in the functional mode, the top takes 70% of the period (2800 ps).
source /opt/signoff/sdc.tcl
set xclk_outside [at_mean_arrival xclk]

set data_inputs  [get_ports {phy_rx_* tx_valid[*] tx_id[*] rx_ready cfg_* scan_in[*]}]
set data_outputs [get_ports {phy_tx_* tx_ready rx_valid[*] rx_id[*] stat_* scan_out[*]}]

set_input_delay  {*}$xclk_outside -max 2800 $data_inputs
set_input_delay  {*}$xclk_outside -min    0 $data_inputs
set_output_delay {*}$xclk_outside -max 2800 $data_outputs
set_output_delay {*}$xclk_outside -min    0 $data_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The reset pins stay asynchronous in test and reach only the first stages of
# the reset synchronizers.
set_max_delay 600 -ignore_clock_latency -from [get_ports {xrst_n prst_n}]
set_false_path -hold -from [get_ports {xrst_n prst_n}]
