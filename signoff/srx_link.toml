# srx_link: the link partition, placed four times in srx_top
include = "signoff/srx_link.limits.toml"
design = "designs/srx_link.json"

[vars]
link = "build/link/results/ihp-sg13g2/srx_link/base"
# The judged database is the ECO's, a flow variant of its own. An earlier
# stage of the base build (-D final=$link -D stage=3_place) serves the
# checks that need no routing, such as crossings.
final = "build/link/results/ihp-sg13g2/srx_link/eco"
stage = "6_final"

[files]
synth = "$link/1_2_yosys.v"
odb = "$final/$stage.odb"
gds = "$final/6_final.gds"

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

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_link_ctrl.u_rst_sync.stage1", "u_link_ctrl.u_rst_sync.stage2"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released into lclk through the partition's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["link_lock"]
to = ["u_link_ctrl.u_lock_sync.stage1", "u_reader.u_lock_sync.stage1"]
reason = "the deserializer's lock has no clock and is synchronized into lclk for the link state and into pclk for the status and lock-loss counter"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_link_rst", "ctl_clk_en"]
to = ["u_link_ctrl.u_link_rst_sync.stage1", "u_link_ctrl.u_clk_en_sync.stage1"]
reason = "link reset and clock enable are register bits of the top's aclk bank, level signals synchronized into lclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.count_gray"]
to = ["u_reader.g_count_sync*"]
reason = "Gray count of ended lines, one synchronizer a bit; the SDC bounds each bit to one pclk period"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.link_live"]
to = ["u_reader.u_live_sync.stage1"]
reason = "the live state of the link, a single flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_shadow.request", "u_cfg_shadow.acknowledge"]
to = ["u_cfg_shadow.u_request_sync.stage1", "u_cfg_shadow.u_acknowledge_sync.stage1"]
reason = "toggle request and acknowledge of the settings handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_shadow.stable"]
to = ["u_cfg_shadow.staged"]
reason = "the stable copy of TRIM and WIDTH is held from the request until the acknowledge returns, and the staged copy's clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_writer.tags"]
to = ["u_reader.tag_addr", "u_reader.tag_good", "u_reader.tag_line"]
reason = "a tag is written one lclk cycle before the Gray count moves, and the reader copies it only when the synchronized count has moved"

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
