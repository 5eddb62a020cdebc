# srx_top: the receiver top, with the four link partitions as hardened blocks
include = ["signoff/srx_top.limits.toml", "signoff/srx_top.common.toml"]
patience = 3

# The kit's extra rules (minimum areas, front end, latch-up) are left out at
# the top, as a release leaves them out over 10,000 cells. Each partition's
# own run checks them on its GDS. On the whole die the front-end and
# latch-up decks had not finished after three hours.
[decks]
extra_rules = false

