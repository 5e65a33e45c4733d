# -----------------------------------------------------------------------------
# fxu_port.toml  Sign-off configuration of the port partition
# -----------------------------------------------------------------------------
include = "signoff/fxu_port.limits.toml"
design  = "designs/fxu_port.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/fxu_port/synth/fxu_port.v"
def   = "build/flow/fxu_port/results/asap7/fxu_port/base/6_final.def"
gds   = "build/flow/fxu_port/results/asap7/fxu_port/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fxu_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxu_port.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The SRAMs stand in the rest of the top's RTL, which the bench runs around
# this partition. The kit's model ORs writes into the array.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, added in the layout where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["cfg_enable"]
reason = "CTRL.ENABLE stops only the top's sources; IDs already in the port are sent whatever it is, and the pin stays in the partition's port list"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["xrst_n", "prst_n"]
to     = ["u_xclk_xrst_sync.stage1_q", "u_xclk_prst_sync.stage1_q", "u_pclk_xrst_sync.stage1_q", "u_pclk_prst_sync.stage1_q"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in both clocks"

[[crossing]]
scheme = "reset"
from   = ["u_xclk_xrst_sync.stage2_q", "u_xclk_prst_sync.stage2_q", "u_pclk_xrst_sync.stage2_q", "u_pclk_prst_sync.stage2_q"]
to     = ["u_link_tx.u_send_fifo.u_write_reset_sync.stage1_q", "u_link_tx.u_send_fifo.u_read_reset_sync.stage1_q", "u_link_rx.u_receive_fifo.u_write_reset_sync.stage1_q", "u_link_rx.u_receive_fifo.u_read_reset_sync.stage1_q"]
reason = "each FIFO side clears on the other side's synchronized reset, taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_tx.u_send_fifo.write_gray", "u_link_tx.u_send_fifo.read_gray", "u_link_rx.u_receive_fifo.write_gray", "u_link_rx.u_receive_fifo.read_gray"]
reason = "Gray-coded FIFO pointers that step by one per transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_error_cross.count_gray", "u_discard_cross.count_gray"]
reason = "Gray-coded pclk event counts that step by one per event"

[[crossing]]
scheme = "synchroniser"
from   = ["link_up_q"]
to     = ["u_link_up_sync.stage1_q"]
reason = "registered link state level, read in xclk only as the status bit link_up"

[[crossing]]
scheme = "qualified"
from   = ["u_link_tx.u_send_fifo.storage*", "u_link_rx.u_receive_fifo.storage*"]
to     = ["u_link_tx.u_send_fifo.g_output_register.head_data", "u_link_rx.u_receive_fifo.g_output_register.head_data"]
reason = "FIFO words, loaded only when the synchronized write pointer shows them written"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Ports toward the top are registered on both sides, and the top takes 70% of
# the xclk period. The PHY budgets come from the specification's limits.
[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.448]

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [0.0, 0.448]

# A scan input comes from one register or latch of the top's chain, which
# takes 35% of the period.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.224]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.448]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Partition bench
# -----------------------------------------------------------------------------
# The partition alone against the link partner model covers what the top's
# pins never show: stat_idle timing, free slots, full collector buffers with
# four beats after tx_ready falls, the batch timeout with cfg_enable low and
# the framing across the end of QUIET.
[[extra_bench]]
top      = "fxu_port_tb"
files    = ["tb/fxu_tb_pkg.sv", "tb/fxu_peer.sv", "tb/fxu_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=1 +timeout=0", "+seed=2 +timeout=5", "+test=timeout_enable_low", "+test=quiet_framing"]
