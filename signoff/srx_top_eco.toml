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

# Release 1.0's routed top is the start. The ECO adds the new cones' cells
# (eco_cell_*), their hold buffers and diodes, and four strobe flops on the
# AXI capture gate's leaves, and removes the old cones' gates.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.w_strb*"]
reason = "u_regs.w_strb*: the four strobe flops that the ECO adds are new sinks of the AXI capture gate's tree"

# The ECO's own targets, set from eco/eco_patch.py's estimate on the two
# synthesized netlists and the release's final netlist before the ECO's
# sign-off run (450 cells added, 448 removed, 990 nets routed again), with
# 50% in hand for the hold buffers, diodes and buffer copies of the routed
# release that the netlists do not show. No cell of the release moves or
# changes its size.
[[goal]]
figure = "cells_added"
max = 675

[[goal]]
figure = "cells_removed"
max = 672

[[goal]]
figure = "nets_rerouted"
max = 1485

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
