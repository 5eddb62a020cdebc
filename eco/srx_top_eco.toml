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

# Release 1.0's routed top is the start. Placement may change only where
# the ECO swept the old cones' gates, and the clock tree only where the four
# strobe flops join the AXI capture gate's leaves.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_regs.w_strb*",
  # swept cells: begin (written by eco/frozen_except.py)
  "_7380_", "_7386_", "_7395_", "_7396_", "_7397_", "_7399_", "_7400_", "_7401_",
  "_7402_", "_7403_", "_7410_", "_7411_", "_7412_", "_7413_", "_7414_", "_7415_",
  "_7416_", "_7421_", "_7423_", "_7424_", "_7425_", "_7426_", "_7427_", "_7428_",
  "_7430_", "_7431_", "_7443_", "_7444_", "_7445_", "_7451_", "_7457_", "_7463_",
  "_7469_", "_7470_", "_7473_", "_7474_", "_7475_", "_7476_", "_7477_", "_7478_",
  "_7479_", "_7482_", "_7483_", "_7484_", "_7485_", "_7486_", "_7487_", "_7488_",
  "_7491_", "_7492_", "_7493_", "_7494_", "_7495_", "_7496_", "_7501_", "_7502_",
  "_7518_", "_7519_", "_7520_", "_7521_", "_7522_", "_7528_", "_7529_", "_7531_",
  "_7532_", "_7539_", "_7540_", "_7541_", "_7544_", "_7545_", "_7546_", "_7547_",
  "_7548_", "_7549_", "_7550_", "_7551_", "_7552_", "_7553_", "_7554_", "_7555_",
  "_7556_", "_7557_", "_7558_", "_7559_", "_7561_", "_7563_", "_7564_", "_7565_",
  "_7566_", "_7572_", "_7573_", "_7575_", "_7582_", "_7583_", "_7584_", "_7585_",
  "_7586_", "_7587_", "_7591_", "_7592_", "_7594_", "_7595_", "_7597_", "_7598_",
  "_7600_", "_7601_", "_7603_", "_7604_", "_7606_", "_7607_", "_7610_", "_7611_",
  "_7612_", "_7613_", "_7614_", "_7615_", "_7616_", "_7617_", "_7618_", "_7619_",
  "_7620_", "_7621_", "_7622_", "_7623_", "_7624_", "_7625_", "_7626_", "_7627_",
  "_7628_", "_7629_", "_7630_", "_7631_", "_7632_", "_7633_", "_7634_", "_7635_",
  "_7636_", "_7637_", "_7638_", "_7639_", "_7640_", "_7641_", "_7642_", "_7643_",
  "_7644_", "_7645_", "_7646_", "_7647_", "_7648_", "_7649_", "_7650_", "_7659_",
  "_7660_", "_7665_", "_7666_", "_7669_", "_7670_", "_7673_", "_7677_", "_7678_",
  "_7682_", "_7683_", "_7686_", "_7690_", "_7691_", "_7694_", "_7695_", "_7697_",
  "_7698_", "_7701_", "_7702_", "_7703_", "_7707_", "_7708_", "_7712_", "_7713_",
  "_7714_", "_7715_", "_7716_", "_7717_", "_7718_", "_7719_", "_7720_", "_7721_",
  "_7722_", "_7723_", "_7724_", "_7725_", "_7726_", "_7727_", "_7728_", "_7729_",
  "_7730_", "_7731_", "_7732_", "_7733_", "_7734_", "_7735_", "_7737_", "_7740_",
  "_7741_", "_7742_", "_7743_", "_7745_", "_7746_", "_7747_", "_7748_", "_7749_",
  "_7750_", "_7751_", "_7752_", "_7753_", "_7754_", "_7755_", "_7756_", "_7757_",
  "_7758_", "_7759_", "_7760_", "_7761_", "_7762_", "_7763_", "_7764_", "_7765_",
  "_7766_", "_7767_", "_7768_", "_7778_", "_7779_", "_7783_", "_7784_", "_7788_",
  "_7789_", "_7793_", "_7794_", "_7799_", "_7800_", "_7804_", "_7805_", "_7806_",
  "_7808_", "_7809_", "_7810_", "_7811_", "_7812_", "_7813_", "_7814_", "_7815_",
  "_7816_", "_7817_", "_7818_", "_7819_", "_7820_", "_7821_", "_7823_", "_7824_",
  "_7825_", "_7826_", "_7827_", "_7828_", "_7829_", "_7830_", "_7831_", "_7832_",
  "_7833_", "_7834_", "_7835_", "_7836_", "_7837_", "_7838_", "_7839_", "_7840_",
  "_7841_", "_7842_", "_7843_", "_7844_", "_7845_", "_7846_", "_7848_", "_7850_",
  "_7852_", "_7853_", "_7854_", "_7855_", "_7857_", "_7858_", "_7859_", "_7860_",
  "_7861_", "_7862_", "_7863_", "_7864_", "_7866_", "_7867_", "_7868_", "_7870_",
  "_7872_", "_7874_", "_7875_", "_7878_", "_7879_", "_7880_", "_7881_", "_7882_",
  "_7883_", "_7884_", "_7885_", "_7886_", "_7887_", "_7888_", "_7889_", "_8173_",
  "_8174_", "_8175_", "_8176_", "_8177_", "_8178_", "_8179_", "_8180_", "_8181_",
  "_8182_", "_8183_", "_8184_", "_8185_", "_8186_", "_8188_", "_8190_", "_8191_",
  "_8192_", "_8193_", "_8194_", "_8198_", "_8199_", "_8200_", "_8201_", "_8202_",
  "_8203_", "_8204_", "_8205_", "place3503", "place3504", "place3505", "place3506", "place3507",
  "place3508", "place3509", "place3510", "place3511", "place3512", "place3513", "place3514", "place3516",
  "place3517", "place3518", "place3519", "place3520", "place3521", "place3523", "place3524", "place3528",
  "place3529", "place3530", "place3531", "place3533", "place3534", "place3535", "place3536", "place3537",
  "place3538", "place3539", "place3540", "place3544", "place3545", "place3546", "place3547", "place3548",
  "place3612", "place3618", "place3625", "place3872", "place3873", "place3874", "place3875", "place3876",
  "place3877", "place3878", "place3879", "place3880", "place3881", "place3882", "place3883", "place3884",
  "place3885", "place3886", "place3887", "place3888", "place3889", "wire4932", "wire4933", "wire4934",
  "wire4935", "wire4936", "wire4983", "wire4984", "wire5043", "wire5044", "wire5045", "wire5046",
  "wire5047", "wire5048", "wire5049", "wire5050", "wire5055", "wire5056", "wire5057", "wire5058",
  "wire5059", "wire5060", "wire5061", "wire5070", "wire5082", "wire5083", "wire5084",
  # swept cells: end
]
reason = "u_regs.w_strb*: the four strobe flops that the ECO adds are new sinks of the AXI capture gate's tree. The other names are the gates, hold buffers and repair buffers of the changed registers' old fan-in cones, which drove nothing once those registers were joined to their new cones and were swept (eco/eco_apply.tcl writes the list, eco/frozen_except.py puts it here)."

# The ECO's own targets, from eco/eco_patch.py's estimate on the two
# synthesized netlists and the release's final netlist, set before the
# clean build's run: 458 cells copied or added, a buffer for each of the
# 253 release nets that they read, about 113 repair and hold buffers to
# replace those of the old cones, 461 cells swept, and 1,248 nets whose pins
# change. The detailed router also reroutes neighbouring nets while it
# clears its violations: on release 1.0's own post-route rounds 133 and 33
# nets routed again changed the wires of 337 and 120, so the nets are
# multiplied by 3.6. The margin is 25%. The first targets, from the
# estimate with no buffers and no router factor (675, 672 and 1,485), were
# missed on the first full preview (nets_rerouted 3,407), whose repairs
# were not yet written. No cell of the release moves or changes its size.
[[goal]]
figure = "cells_added"
max = 1030

[[goal]]
figure = "cells_removed"
max = 577

[[goal]]
figure = "nets_rerouted"
max = 5616

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
