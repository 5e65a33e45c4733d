kind = "block"
kit = "asap7"
cells = 76000

[[timing.clock]]
name = "xclk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk*"
modes = ["func"]
period_ns = 0.639936
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "phy*_rx_*"
modes = ["func"]
input_ns = [0.224, 0.224]
against = "pin"

[[timing.port]]
name = "phy*_tx_*"
modes = ["func"]
output_ns = [0.0, 0.224]
against = "pin"

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.375, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.375, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

[[goal]]
figure = "bench_binned_per_cycle"
min = 8.0

[[goal]]
figure = "bench_visited_per_cycle"
min = 8.0

# Outline frozen with the RTL: 717.012 x 322.65 um
[[goal]]
figure = "die_area_um2"
max = 231400
