# Macro grid of Metal5 straps across the upright Metal4 supply pins of a macro

# The straps run across the whole macro and are joined down to its Metal4
# pins and up to the partition's TopMetal1 straps. The pattern is centred on
# the macro with a fixed count, so that in either orientation no strap ends
# up over the pin edge and its halo.
proc srx_macro_grid {name cells width pitch} {
  set master [[ord::get_db] findMaster [lindex $cells 0]]
  set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set count [expr {int(($height - $pitch) / $pitch)}]
  set offset [expr {($height - ($count - 1) * $pitch - $pitch / 2.0) / 2.0}]

  define_pdn_grid -name $name -macro -cells $cells -grid_over_boundary -voltage_domains {CORE}
  add_pdn_stripe -grid $name -layer Metal5 -width $width -pitch $pitch -offset $offset -number_of_straps $count
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
