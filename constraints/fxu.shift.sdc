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
# The tester drives every data pin once a shift cycle, half a period after
# the scan clock, and strobes the outputs at the end of the period. Inputs
# therefore change at 2,000 ps and never at the clock edge.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set data_inputs  [get_ports {phy*_rx_* src_valid[*] src_keep[*] src_id[*] ret_ready[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}]
set data_outputs [get_ports {phy*_tx_* src_ready[*] ret_valid[*] ret_keep[*] ret_id[*] apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[*]}]

set_input_delay  {*}$scan_outside -max 2000 $data_inputs
set_input_delay  {*}$scan_outside -min 2000 $data_inputs
set_output_delay {*}$scan_outside -max 2000 $data_outputs
set_output_delay {*}$scan_outside -min    0 $data_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The reset pins stay asynchronous in test and reach only the first stages of
# reset synchronizers, here and in the partitions.
set_max_delay 600 -ignore_clock_latency -from [get_ports {xrst_n frst_n arst_n prst*_n}]
set_false_path -hold -from [get_ports {xrst_n frst_n arst_n prst*_n}]

# -----------------------------------------------------------------------------
# Functional crossings in shift mode
# -----------------------------------------------------------------------------
# In shift mode every functional crossing between the xclk, fclk and aclk
# trees becomes a path of one clock, which the layout does not time for
# hold. scan_en holds every flop on its scan input in this mode, so a D pin
# captures nothing. The crossings keep the bounds of the functional mode on
# the D pins of flip-flops alone, so that every chain link, lockup latches
# included, keeps its hold check. A gate's D pin is left out as well,
# because a bound there would end every path through the gate.
set register_data [get_pins -of_objects [all_registers -edge_triggered] -filter {lib_pin_name == D}]

# -----------------------------------------------------------------------------
# Crossings from fclk to xclk, on their D pins
# -----------------------------------------------------------------------------
# Ingress FIFO write pointers, Gray coded. Every crossing bound lies under the
# shortest period, so that consecutive codes never overlap at the first stage.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_ingress*.u_ingress.u_fifo.write_gray*}] -to [get_pins {g_ingress*.u_ingress.u_fifo.u_write_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_ingress*.u_ingress.u_fifo.write_gray*}] -to [get_pins {g_ingress*.u_ingress.u_fifo.u_write_pointer_sync.stage1_q*/D}]

# Ingress words are taken only after the write pointer has crossed, two or more
# xclk cycles after the write, so one period bounds them with margin.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_ingress*.u_ingress.u_fifo.storage*}] -to $register_data
set_false_path -hold -from [get_cells {g_ingress*.u_ingress.u_fifo.storage*}] -to $register_data

# Egress FIFO read pointers, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.read_gray*}] -to [get_pins {g_egress*.u_egress.g_bank*.u_fifo.u_read_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.read_gray*}] -to [get_pins {g_egress*.u_egress.g_bank*.u_fifo.u_read_pointer_sync.stage1_q*/D}]

# Egress skid flag, a level that the idle report reads beside the read
# pointers. Under the same bound the two resolve at most a cycle apart.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_egress*.u_egress.skid_valid*}] -to [get_pins {g_egress*.u_egress.u_skid_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_egress*.u_egress.skid_valid*}] -to [get_pins {g_egress*.u_egress.u_skid_sync.stage1_q*/D}]

# The synchronized fclk reset clears the xclk sides of both FIFO kinds and the
# egress occupancy counts.
set_max_delay 600 -ignore_clock_latency -to [get_pins {g_ingress*.u_ingress.u_fifo.u_write_reset_sync.stage1_q*/D g_egress*.u_egress.g_bank*.u_fifo.u_read_reset_sync.stage1_q*/D g_egress*.u_egress.u_frst_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {g_ingress*.u_ingress.u_fifo.u_write_reset_sync.stage1_q*/D g_egress*.u_egress.g_bank*.u_fifo.u_read_reset_sync.stage1_q*/D g_egress*.u_egress.u_frst_sync.stage1_q*/D}]

# -----------------------------------------------------------------------------
# Crossings from xclk to fclk, on their D pins
# -----------------------------------------------------------------------------
# Egress FIFO write pointers, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.write_gray*}] -to [get_pins {g_egress*.u_egress.g_bank*.u_fifo.u_write_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.write_gray*}] -to [get_pins {g_egress*.u_egress.g_bank*.u_fifo.u_write_pointer_sync.stage1_q*/D}]

# Egress words are taken only after the write pointer has crossed, two or more
# fclk cycles after the write, so one period bounds them with margin.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.storage*}] -to $register_data
set_false_path -hold -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.storage*}] -to $register_data

# Ingress FIFO read pointers, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_ingress*.u_ingress.u_fifo.read_gray*}] -to [get_pins {g_ingress*.u_ingress.u_fifo.u_read_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_ingress*.u_ingress.u_fifo.read_gray*}] -to [get_pins {g_ingress*.u_ingress.u_fifo.u_read_pointer_sync.stage1_q*/D}]

# The synchronized xclk reset clears the fclk sides of both FIFO kinds.
set_max_delay 600 -ignore_clock_latency -to [get_pins {g_ingress*.u_ingress.u_fifo.u_read_reset_sync.stage1_q*/D g_egress*.u_egress.g_bank*.u_fifo.u_write_reset_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {g_ingress*.u_ingress.u_fifo.u_read_reset_sync.stage1_q*/D g_egress*.u_egress.g_bank*.u_fifo.u_write_reset_sync.stage1_q*/D}]

# CTRL.ENABLE level for the ingress
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_enable_sync.stage1_q*/D}]
set_false_path -hold -to [get_pins {u_enable_sync.stage1_q*/D}]

# SLICE_BASE for the return streams. Writes are refused while the unit is
# enabled, so the bits settle before any ID is returned.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.slice_base_q*}] -to [get_pins {u_slice_base_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_regs.slice_base_q*}] -to [get_pins {u_slice_base_sync.stage1_q*/D}]

# -----------------------------------------------------------------------------
# Crossings between aclk and xclk, on their D pins
# -----------------------------------------------------------------------------
# Request level of the four-phase register handshake
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.request_q*}] -to [get_pins {u_regs.u_request_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_regs.request_q*}] -to [get_pins {u_regs.u_request_sync.stage1_q*/D}]

# The held access is loaded on the aclk edge that raises the request, and xclk
# reads it no sooner than two cycles after the request reaches the synchronizer,
# so the address decode and read multiplexer get a bound of two xclk periods.
set_max_delay 1200 -ignore_clock_latency -from [get_cells {u_regs.held_*}] -to $register_data
set_false_path -hold -from [get_cells {u_regs.held_*}] -to $register_data

# Acknowledge level and the interrupt level
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.acknowledge_q* u_regs.irq_q*}] -to [get_pins {u_regs.u_acknowledge_sync.stage1_q*/D u_regs.u_irq_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_regs.acknowledge_q* u_regs.irq_q*}] -to [get_pins {u_regs.u_acknowledge_sync.stage1_q*/D u_regs.u_irq_sync.stage1_q*/D}]

# The result is read in aclk only after the acknowledge has crossed.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.result_*}] -to $register_data
set_false_path -hold -from [get_cells {u_regs.result_*}] -to $register_data
