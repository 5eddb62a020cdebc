# srx_link: the link partition, placed four times in srx_top
include = "signoff/srx_link.limits.toml"
design = "designs/srx_link.json"

[vars]
link = "build/link/results/ihp-sg13g2/srx_link/base"

[files]
synth = "$link/1_2_yosys.v"
odb = "$link/6_final.odb"
gds = "$link/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srx_link.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srx_link.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is replaced by its scan twin after the floorplan and stitched into chains 0 to 2 after global placement"

# Port budgets
# Clock pins are driven by sg13g2_buf_8, every other input by sg13g2_buf_4.
[[timing.port]]
name = ["lclk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [1.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["link_data*", "link_ctrl*", "link_valid"]
input_ns = [1.0, 10.7]
against = "pin"

[[timing.port]]
name = ["pclk_rst_n", "cfg_*", "ctl_*", "rd_req", "rd_line*", "rd_go", "scan_in*"]
input_ns = [0.2, 5.0]

[[timing.port]]
name = ["rd_data*", "rd_valid", "rd_fill"]
output_ns = [0.0, 6.0]
