# -----------------------------------------------------------------------------
# fxu.func.sdc  Exchange unit top, functional mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name xclk -period   640.000 [get_ports xclk]
create_clock -name fclk -period   833.333 [get_ports fclk]
create_clock -name aclk -period 10000.000 [get_ports aclk]
foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name pclk$port -period 639.936 [get_ports pclk$port]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: the root multiplexers pass xclk, fclk and aclk, and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is not selected in functional mode and drives no register.
set_case_analysis 0 [get_ports scan_clk]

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
# PHY interfaces (pclk0 to pclk7, against the clock pin)
# -----------------------------------------------------------------------------
foreach port {0 1 2 3 4 5 6 7} {
    set phy_inputs  [get_ports "phy${port}_rx_data[*] phy${port}_rx_valid"]
    set phy_outputs [get_ports "phy${port}_tx_data[*] phy${port}_tx_valid"]
    set_input_delay  -clock pclk$port -max 224 $phy_inputs
    set_input_delay  -clock pclk$port -min 224 $phy_inputs
    set_output_delay -clock pclk$port -max 224 $phy_outputs
    set_output_delay -clock pclk$port -min   0 $phy_outputs
}

# -----------------------------------------------------------------------------
# Fabric streams (fclk, from the mean clock arrival)
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set fclk_outside [at_mean_arrival fclk]

set fabric_inputs  [get_ports {src_valid[*] src_keep[*] src_id[*] ret_ready[*]}]
set fabric_outputs [get_ports {src_ready[*] ret_valid[*] ret_keep[*] ret_id[*]}]

set_input_delay  {*}$fclk_outside -max 375 $fabric_inputs
set_input_delay  {*}$fclk_outside -min 375 $fabric_inputs
set_output_delay {*}$fclk_outside -max 375 $fabric_outputs
set_output_delay {*}$fclk_outside -min   0 $fabric_outputs

# -----------------------------------------------------------------------------
# APB (aclk, from the mean clock arrival)
# -----------------------------------------------------------------------------
set aclk_outside [at_mean_arrival aclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$aclk_outside -max 5000 $apb_inputs
set_input_delay  {*}$aclk_outside -min 5000 $apb_inputs
set_output_delay {*}$aclk_outside -max 5000 $apb_outputs
set_output_delay {*}$aclk_outside -min    0 $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports (xclk, from the mean clock arrival)
# -----------------------------------------------------------------------------
# Scan data is not captured in this mode, so the ports get half the period.
set xclk_outside [at_mean_arrival xclk]

set_input_delay  {*}$xclk_outside -max 320 [get_ports {scan_in[*]}]
set_input_delay  {*}$xclk_outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$xclk_outside -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$xclk_outside -min   0 [get_ports {scan_out[*]}]

# A scan input feeds the scan input pin of the first flop of a top chain and
# nothing else, and here scan_en holds every scan flop on its D input, so no
# register takes its value in this mode. The floorplan check walks every
# chain back from its scan output to its scan input, which shows that
# structure on each layout. The first flop may lie 150 um from the west edge,
# so the scan inputs get two cycles for setup and keep their hold check at
# the first edge. The scan outputs stand over their partitions and keep one
# cycle.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold  1 -from [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# Scan chains between clocks
# -----------------------------------------------------------------------------
# The lockup latches exist once the chains are stitched in the layout.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
    # A chain passes from one clock tree to another only through a lockup
    # latch, whose output reaches scan input pins alone. Here scan_en holds
    # every scan flop on its D input, so the data is used in shift mode only,
    # where the shift constraints time it. It is bounded here by the scan
    # clock period, the time that the chain has in shift mode.
    set_max_delay 4000 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Every reset pin is asynchronous and reaches only the first stages of reset
# synchronizers, here and in the partitions. The bound keeps assertion within
# one cycle of the fastest clock.
set_max_delay 600 -ignore_clock_latency -from [get_ports {xrst_n frst_n arst_n prst*_n}]
set_false_path -hold -from [get_ports {xrst_n frst_n arst_n prst*_n}]

# -----------------------------------------------------------------------------
# Crossings from fclk to xclk
# -----------------------------------------------------------------------------
# Ingress FIFO write pointers, Gray coded. Every crossing bound lies under the
# shortest period, so that consecutive codes never overlap at the first stage.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_ingress*.u_ingress.u_fifo.write_gray*}] -to [get_pins {g_ingress*.u_ingress.u_fifo.u_write_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_ingress*.u_ingress.u_fifo.write_gray*}] -to [get_pins {g_ingress*.u_ingress.u_fifo.u_write_pointer_sync.stage1_q*/D}]

# Ingress words are taken only after the write pointer has crossed, two or more
# xclk cycles after the write, so one period bounds them with margin.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_ingress*.u_ingress.u_fifo.storage*}] -to [get_clocks xclk]
set_false_path -hold -from [get_cells {g_ingress*.u_ingress.u_fifo.storage*}] -to [get_clocks xclk]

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
# Crossings from xclk to fclk
# -----------------------------------------------------------------------------
# Egress FIFO write pointers, Gray coded
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.write_gray*}] -to [get_pins {g_egress*.u_egress.g_bank*.u_fifo.u_write_pointer_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.write_gray*}] -to [get_pins {g_egress*.u_egress.g_bank*.u_fifo.u_write_pointer_sync.stage1_q*/D}]

# Egress words are taken only after the write pointer has crossed, two or more
# fclk cycles after the write, so one period bounds them with margin.
set_max_delay 600 -ignore_clock_latency -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.storage*}] -to [get_clocks fclk]
set_false_path -hold -from [get_cells {g_egress*.u_egress.g_bank*.u_fifo.storage*}] -to [get_clocks fclk]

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
# Crossings between aclk and xclk
# -----------------------------------------------------------------------------
# Request level of the four-phase register handshake
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.request_q*}] -to [get_pins {u_regs.u_request_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_regs.request_q*}] -to [get_pins {u_regs.u_request_sync.stage1_q*/D}]

# The held access is loaded on the aclk edge that raises the request, and xclk
# reads it no sooner than two cycles after the request reaches the synchronizer,
# so the address decode and read multiplexer get a bound of two xclk periods.
set_max_delay 1200 -ignore_clock_latency -from [get_cells {u_regs.held_*}] -to [get_clocks xclk]
set_false_path -hold -from [get_cells {u_regs.held_*}] -to [get_clocks xclk]

# Acknowledge level and the interrupt level
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.acknowledge_q* u_regs.irq_q*}] -to [get_pins {u_regs.u_acknowledge_sync.stage1_q*/D u_regs.u_irq_sync.stage1_q*/D}]
set_false_path -hold -from [get_cells {u_regs.acknowledge_q* u_regs.irq_q*}] -to [get_pins {u_regs.u_acknowledge_sync.stage1_q*/D u_regs.u_irq_sync.stage1_q*/D}]

# The result is read in aclk only after the acknowledge has crossed.
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_regs.result_*}] -to [get_clocks aclk]
set_false_path -hold -from [get_cells {u_regs.result_*}] -to [get_clocks aclk]
