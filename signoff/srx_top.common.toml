# srx_top: everything that the sign-off configurations of the top share;
# srx_top.toml, srx_top_drc_extra.toml and srx_top_eco.toml include it.
# Each of them names its design, its databases and the ports that it
# leaves unread.

# aclk is pclk divided by 2 upstream with its rising edges aligned
related_clocks = [["aclk", "pclk"]]

# link names the partition's hand-off views, link_gds its layout and
# partition_report its whole run
[vars]
link = "build/link/views"
link_gds = "build/link/views/srx_link.gds"
partition_report = "build/link/so_full/report.json"

[[mode]]
name = "func"
sdc = ["constraints/srx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srx_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "srx_link"
lef = "$link/srx_link.lef"
gds = "$link_gds"
lib = { slow = "$link/srx_link_slow.lib", typical = "$link/srx_link_typ.lib", fast = "$link/srx_link_fast.lib" }
report = "$partition_report"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are replaced by scan flops and stitched into chains 12 and 13 after global placement"

# Port drivers and loads
[[timing.port]]
name = ["lclk*", "pclk", "aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports, read and driven by the tester only while the chains shift
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets
[[timing.port]]
name = ["link*_data", "link*_ctrl", "link*_valid"]
modes = ["shift"]
input_ns = [1.0, 10.7]

[[timing.port]]
name = ["px_line_req"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["px_*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_ctrl.u_aclk_sync.stage1", "u_rst_ctrl.u_aclk_sync.stage2", "u_rst_ctrl.u_pclk_sync.stage1", "u_rst_ctrl.u_pclk_sync.stage2"]
modes = ["func"]
reason = "the chip reset, asserted asynchronously and released through one synchronizer for pclk and one for aclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_link*.rst_n"]
reason = "the chip reset into each partition, released there by its own lclk reset synchronizer, which the partition's run checks"

[[crossing]]
scheme = "other"
from = ["link*_lock"]
to = ["u_link*.link_lock"]
reason = "deserializer lock, asynchronous, synchronized into lclk and pclk inside the partition"

[[crossing]]
scheme = "other"
from = ["u_regs.link_rst", "u_regs.clk_en"]
to = ["u_link*.ctl_link_rst", "u_link*.ctl_clk_en"]
reason = "link reset and clock enable bits, which change only on a register write, synchronized into lclk inside the partition"

# Outputs that never change
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp", "s_axi_rdata[31]"]
reason = "every transfer responds OKAY, and no register holds bit 31"
