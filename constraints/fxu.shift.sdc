# -----------------------------------------------------------------------------
# fxu.shift.sdc  Exchange unit top, scan shift mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The root multiplexers pass scan_clk to the xclk, fclk and aclk trees, and each
# partition takes its pclk from its xclk pin, so one clock reaches every register.
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: test_mode selects scan_clk at every clock root, and scan_en opens
# every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are not selected in shift mode and drive no register.
set_case_analysis 0 [get_ports {xclk fclk aclk pclk*}]

# -----------------------------------------------------------------------------
# Environment and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Ports (scan_clk, from the mean clock arrival)
# -----------------------------------------------------------------------------
# The tester gets half of the shift period on every data pin.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set data_inputs  [get_ports {phy*_rx_* src_valid[*] src_keep[*] src_id[*] ret_ready[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}]
set data_outputs [get_ports {phy*_tx_* src_ready[*] ret_valid[*] ret_keep[*] ret_id[*] apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[*]}]

set_input_delay  {*}$scan_outside -max 2000 $data_inputs
set_input_delay  {*}$scan_outside -min    0 $data_inputs
set_output_delay {*}$scan_outside -max 2000 $data_outputs
set_output_delay {*}$scan_outside -min    0 $data_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The reset pins stay asynchronous in test and reach only the first stages of
# reset synchronizers, here and in the partitions.
set_max_delay 600 -ignore_clock_latency -from [get_ports {xrst_n frst_n arst_n prst*_n}]
set_false_path -hold -from [get_ports {xrst_n frst_n arst_n prst*_n}]
