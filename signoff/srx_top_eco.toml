# srx_top_eco: release 1.1, the byte-strobe ECO on release 1.0's routed top
include = ["signoff/srx_top.limits.toml", "signoff/srx_top.common.toml"]
patience = 3
design = "eco/srx_top_eco.json"

# The ECO's database, and the netlist synthesized from the patched RTL
[vars]
top = "build/top/results/ihp-sg13g2/srx_top/eco"
release = "build/top/results/ihp-sg13g2/srx_top/base"
stage = "6_final"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

[decks]
extra_rules = false

# Ports that the register bank does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers sit at word addresses, and no register holds bits 31 and 30"
