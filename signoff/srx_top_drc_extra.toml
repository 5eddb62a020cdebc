# srx_top with the kit's extra DRC rules (minimum areas, front end,
# latch-up), for one run of the drc check alone on the final GDS:
#   signoff run signoff/srx_top_drc_extra.toml --only drc --out build/top/so_drc_extra
# Its time-outs are raised, since on the whole die these decks had not
# finished within three hours.
include = ["signoff/srx_top.limits.toml", "signoff/srx_top.common.toml"]
name = "srx_top"
patience = 12
design = "design.json"

# stage names the top database that is judged
[vars]
top = "build/top/results/ihp-sg13g2/srx_top/base"
stage = "6_final"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

# Ports that the register bank does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers sit at word addresses, every write writes the whole register whatever wstrb says, and no register holds bits 31 and 30"

[decks]
extra_rules = true
