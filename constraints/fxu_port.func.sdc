# -----------------------------------------------------------------------------
# fxu_port.func.sdc  Port partition, functional mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name xclk -period 640.000 [get_ports xclk]
create_clock -name pclk -period 639.936 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: the pclk multiplexer passes the PHY clock and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# PHY interface (pclk, against the clock pin)
# -----------------------------------------------------------------------------
set phy_inputs  [get_ports {phy_rx_data[*] phy_rx_valid}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid}]

set_input_delay  -clock pclk -max 224 $phy_inputs
set_input_delay  -clock pclk -min 224 $phy_inputs
set_output_delay -clock pclk -max 224 $phy_outputs
set_output_delay -clock pclk -min   0 $phy_outputs

# -----------------------------------------------------------------------------
# Top-level interface (xclk, from the mean clock arrival)
# -----------------------------------------------------------------------------
# The top takes 70% of the period (448 ps) and the partition the rest.
source /opt/signoff/sdc.tcl
set xclk_outside [at_mean_arrival xclk]

set top_inputs  [get_ports {tx_valid[*] tx_id[*] rx_ready cfg_*}]
set top_outputs [get_ports {tx_ready rx_valid[*] rx_id[*] stat_* scan_out[*]}]

set_input_delay  {*}$xclk_outside -max 448 $top_inputs
set_input_delay  {*}$xclk_outside -min   0 $top_inputs

# A scan input comes from one register or latch of the top's chain, so the
# top takes 35% (224 ps) there. The rest leaves room for the hold delay that
# the first flop of each chain needs from an input at the clock's mean
# arrival.
set_input_delay  {*}$xclk_outside -max 224 [get_ports {scan_in[*]}]
set_input_delay  {*}$xclk_outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$xclk_outside -max 448 $top_outputs
set_output_delay {*}$xclk_outside -min   0 $top_outputs

# -----------------------------------------------------------------------------
# Scan chains between clocks
# -----------------------------------------------------------------------------
# The lockup latches exist once the chains are stitched in the layout.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
    # A chain passes from one clock tree to another only through a lockup
    # latch. Its data is used in shift mode alone, where scan_clk drives both
    # trees and the shift constraints time it, so here it is bounded like a
    # crossing.
    set_max_delay 640 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Both reset pins are asynchronous and reach only the first stages of the four
# reset synchronizers. The bound keeps assertion within one cycle of each clock.
set_max_delay 600 -ignore_clock_latency -from [get_ports {xrst_n prst_n}]
set_false_path -hold -from [get_ports {xrst_n prst_n}]

# -----------------------------------------------------------------------------
# Crossings from xclk to pclk
# -----------------------------------------------------------------------------
# Send FIFO write pointer, Gray coded. Every crossing bound lies under both
# periods, so that consecutive codes never overlap at the first stage.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_link_tx.u_send_fifo.write_gray*}] -to [get_pins {u_link_tx.u_send_fifo.u_write_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_link_tx.u_send_fifo.write_gray*}] -to [get_pins {u_link_tx.u_send_fifo.u_write_pointer_sync.stage1_q*/D}]

# The send FIFO clears its read side on the synchronized xclk-side reset.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_link_tx.u_send_fifo.u_write_reset_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_link_tx.u_send_fifo.u_write_reset_sync.stage1_q*/D}]

# Send FIFO words are taken only after the write pointer has crossed, two or
# more pclk cycles after the write, so one period bounds them with margin.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_link_tx.u_send_fifo.storage*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_link_tx.u_send_fifo.storage*}] -to [get_clocks pclk]

# Receive FIFO read pointer, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_link_rx.u_receive_fifo.read_gray*}] -to [get_pins {u_link_rx.u_receive_fifo.u_read_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_link_rx.u_receive_fifo.read_gray*}] -to [get_pins {u_link_rx.u_receive_fifo.u_read_pointer_sync.stage1_q*/D}]

# The receive FIFO clears its write side on the synchronized xclk-side reset.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_link_rx.u_receive_fifo.u_read_reset_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_link_rx.u_receive_fifo.u_read_reset_sync.stage1_q*/D}]

# -----------------------------------------------------------------------------
# Crossings from pclk to xclk
# -----------------------------------------------------------------------------
# Receive FIFO write pointer, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_link_rx.u_receive_fifo.write_gray*}] -to [get_pins {u_link_rx.u_receive_fifo.u_write_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_link_rx.u_receive_fifo.write_gray*}] -to [get_pins {u_link_rx.u_receive_fifo.u_write_pointer_sync.stage1_q*/D}]

# The receive FIFO clears its read side on the synchronized pclk-side reset.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_link_rx.u_receive_fifo.u_write_reset_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_link_rx.u_receive_fifo.u_write_reset_sync.stage1_q*/D}]

# Receive FIFO words are taken only after the write pointer has crossed, two
# or more xclk cycles after the write, so one period bounds them with margin.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_link_rx.u_receive_fifo.storage*}] -to [get_clocks xclk]
set_false_path -hold -from [get_cells {u_link_rx.u_receive_fifo.storage*}] -to [get_clocks xclk]

# Send FIFO read pointer, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_link_tx.u_send_fifo.read_gray*}] -to [get_pins {u_link_tx.u_send_fifo.u_read_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_link_tx.u_send_fifo.read_gray*}] -to [get_pins {u_link_tx.u_send_fifo.u_read_pointer_sync.stage1_q*/D}]

# The send FIFO clears its write side on the synchronized pclk-side reset.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_link_tx.u_send_fifo.u_read_reset_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_link_tx.u_send_fifo.u_read_reset_sync.stage1_q*/D}]

# Error and discard event counts, Gray coded and stepping by one
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_error_cross.count_gray* u_discard_cross.count_gray*}] -to [get_pins {u_error_cross.u_count_sync.stage1_q*/D u_discard_cross.u_count_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_error_cross.count_gray* u_discard_cross.count_gray*}] -to [get_pins {u_error_cross.u_count_sync.stage1_q*/D u_discard_cross.u_count_sync.stage1_q*/D}]

# Link state level for stat_link_up
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_link_up_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_link_up_sync.stage1_q*/D}]
