# srx_top: the receiver top with its four link partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["lclk0", "lclk1", "lclk2", "lclk3"]
modes = ["func"]
period_ns = 26.658
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["link*_data", "link*_ctrl", "link*_valid"]
modes = ["func"]
input_ns = [1.0, 10.7]

[[timing.port]]
name = ["px_line_req"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_pixels_per_pclk"
min = 4.0

# Outline at RTL freeze: four partitions in a row, 25 um channels, north strip and south band
[[goal]]
figure = "die_area_um2"
min = 7929000
max = 8089000
