# Layout picture of a database, cells and macros without the power grid
# Reads SRX_ODB and writes SRX_IMAGE.
read_db $::env(SRX_ODB)
save_image -width 640 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(SRX_IMAGE)
