# srx_top with the kit's extra DRC rules (minimum areas, front end,
# latch-up), for one run of the drc check alone on the final GDS:
#   signoff run signoff/srx_top_drc_extra.toml --only drc --out build/top/so_drc_extra
# Its time-outs are raised, since on the whole die these decks had not
# finished within three hours.
include = ["signoff/srx_top.limits.toml", "signoff/srx_top.common.toml"]
name = "srx_top"
patience = 12

[decks]
extra_rules = true
