# srx_link: the link partition, placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 26.658
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_link_pixels_per_lclk"
min = 4.0

# Outline at RTL freeze: the core less the SRAMs at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 1684000
max = 1718000
