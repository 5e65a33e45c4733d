kind = "block"
kit = "asap7"
cells = 66000

[[timing.clock]]
name = "xclk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 0.639936
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "xclk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.224, 0.224]
against = "pin"

[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 0.224]
against = "pin"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline frozen with the RTL: 142.02 x 59.13 um
[[goal]]
figure = "die_area_um2"
max = 8400
