# srx_top: the receiver top, with the four link partitions as hardened blocks
include = ["signoff/srx_top.limits.toml", "signoff/srx_top.common.toml"]
patience = 3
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
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers sit at word addresses, and no register holds bits 31 and 30"

# The kit's extra rules (minimum areas, front end, latch-up) are left out at
# the top, as a release leaves them out over 10,000 cells. Each partition's
# own run checks them on its GDS. On the whole die the front-end and
# latch-up decks had not finished after three hours.
[decks]
extra_rules = false

