# -----------------------------------------------------------------------------
# fxu.toml  Sign-off configuration of the exchange unit top
# -----------------------------------------------------------------------------
include = "signoff/fxu.limits.toml"
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/fxu/synth/fxu.v"
def   = "build/flow/fxu/results/asap7/fxu/base/6_final.def"
gds   = "build/flow/fxu/results/asap7/fxu/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fxu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxu.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The kit's SRAM model ORs writes into the array, so the project's own stands in.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fxu_port"
lef  = "build/flow/fxu_port/abstract/fxu_port.lef"
gds  = "build/flow/fxu_port/results/asap7/fxu_port/base/6_final.gds"
lib  = { slow = "build/flow/fxu_port/abstract/fxu_port_slow.lib", typical = "build/flow/fxu_port/abstract/fxu_port_typical.lib", fast = "build/flow/fxu_port/abstract/fxu_port_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout"

# The layout stitches top flops ahead of partition scan inputs 0 and 2,
# which synthesis leaves on the scan ports. The partition's RTL does not read
# scan_in, and its own proofs hold its netlist to that with scan_en at 0, so
# both netlists here compare these pins held low.
[[inserted]]
hold   = { "u_port*/scan_in[0]" = 0, "u_port*/scan_in[2]" = 0 }
stage  = "layout"
reason = "partition scan inputs 0 and 2 take the end of a top chain in the layout and a scan port in synthesis, and the partition reads them only in shift"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, added in the layout where a scan chain passes from one clock tree to another"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["xrst_n", "frst_n", "arst_n"]
to     = ["u_xrst_sync.stage1_q", "u_frst_sync.stage1_q", "u_arst_sync.stage1_q"]
reason = "asynchronous reset pins, each sampled by the two-flop synchronizer of its clock"

[[crossing]]
scheme = "reset"
from   = ["u_xrst_tree.leaf_q", "u_xrst_sync.stage2_q", "u_frst_sync.stage2_q"]
to     = ["g_ingress*.u_ingress.u_fifo.u_write_reset_sync.stage1_q", "g_ingress*.u_ingress.u_fifo.u_read_reset_sync.stage1_q", "g_egress*.u_egress.g_bank*.u_fifo.u_write_reset_sync.stage1_q", "g_egress*.u_egress.g_bank*.u_fifo.u_read_reset_sync.stage1_q", "g_egress*.u_egress.u_frst_sync.stage1_q"]
reason = "each FIFO side clears on the other side's synchronized reset, taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_ingress*.u_ingress.u_fifo.write_gray", "g_ingress*.u_ingress.u_fifo.read_gray", "g_egress*.u_egress.g_bank*.u_fifo.write_gray", "g_egress*.u_egress.g_bank*.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers that step by one per transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_egress*.u_egress.skid_valid"]
to     = ["g_egress*.u_egress.u_skid_sync.stage1_q"]
reason = "level that an ID waits behind a held return beat, read by the idle report beside the synchronized read pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_regs.acknowledge_q", "u_regs.irq_q", "u_regs.enable_q"]
reason = "levels: the four-phase request and acknowledge of the register interface, the interrupt and CTRL.ENABLE"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.slice_base_q"]
to     = ["u_slice_base_sync.stage1_q"]
reason = "SLICE_BASE, which cannot be written while the unit is enabled, so it is static whenever IDs are returned"

[[crossing]]
scheme = "other"
from   = ["xrst_n", "prst*_n"]
to     = ["u_port*.xrst_n", "u_port*.prst_n"]
reason = "reset pins of the partitions, which synchronize them in both of their clocks and are signed off on their own"

[[crossing]]
scheme = "qualified"
from   = ["g_ingress*.u_ingress.u_fifo.storage*", "g_egress*.u_egress.g_bank*.u_fifo.storage*"]
reason = "FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_*", "u_regs.result_*"]
reason = "the held APB access and its result, read only after the request or acknowledge has crossed"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The fabric, APB and PHY budgets come from the specification's limits. Scan
# data is not captured in the functional mode. In shift mode the tester drives
# every input half a scan period after the clock and strobes every output at
# the end of the period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Allowed structures
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
            "ret_id[1]", "ret_id[2]", "ret_id[3]", "ret_id[32]", "ret_id[33]", "ret_id[34]", "ret_id[35]",
            "ret_id[65]", "ret_id[66]", "ret_id[67]", "ret_id[96]", "ret_id[97]", "ret_id[98]", "ret_id[99]",
            "ret_id[129]", "ret_id[130]", "ret_id[131]", "ret_id[160]", "ret_id[161]", "ret_id[162]", "ret_id[163]",
            "ret_id[193]", "ret_id[194]", "ret_id[195]", "ret_id[224]", "ret_id[225]", "ret_id[226]", "ret_id[227]",
            "ret_id[257]", "ret_id[258]", "ret_id[259]", "ret_id[288]", "ret_id[289]", "ret_id[290]", "ret_id[291]",
            "ret_id[321]", "ret_id[322]", "ret_id[323]", "ret_id[352]", "ret_id[353]", "ret_id[354]", "ret_id[355]",
            "ret_id[385]", "ret_id[386]", "ret_id[387]", "ret_id[416]", "ret_id[417]", "ret_id[418]", "ret_id[419]",
            "ret_id[449]", "ret_id[450]", "ret_id[451]", "ret_id[480]", "ret_id[481]", "ret_id[482]", "ret_id[483]"
]
reason = "the bank bits of a returned vertex number: stream k carries banks 2k and 2k+1 only, slot 1 always bank 2k+1, so bits [3:1] of slot 0 and [3:0] of slot 1 are the stream's constant bank number (the specification, section 2)"
