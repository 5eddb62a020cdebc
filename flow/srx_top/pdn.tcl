# Power grid of srx_top

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps
# Every TopMetal2 strap is 4 um wide, because the kit's TM2.bR asks for 5 um
# beside any line wider than 5 um over a run of 50 um. Over the band and the
# partitions the straps keep 5 um apart all the same.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_bottom 1e9
set core_top 0.0
foreach row [$block getRows] {
  set core_bottom [expr {min($core_bottom, [[$row getBBox] yMin] / double($units))}]
  set core_top [expr {max($core_top, [[$row getBBox] yMax] / double($units))}]
}
set link_bottom $core_top
set link_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srx_link"} continue
  set box [$inst getBBox]
  set link_bottom [expr {min($link_bottom, [$box yMin] / double($units))}]
  set link_top [expr {max($link_top, [$box yMax] / double($units))}]
}

set strap_width 4.0
set strap_spacing 5.0
set pair [expr {2 * $strap_width + $strap_spacing}]
set pitch 50.0
set count [expr {int(($link_top - $core_bottom - $pair) / $pitch) + 1}]

# The north strip is only about 15 um high above the partition halo, so its
# own pair sits 2.5 um apart. TM2.b asks for 2 um between lines of up to 5 um.
set strip_spacing 2.5
set strip_offset [expr {$link_top + 4.6 - $core_bottom}]

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $pitch -offset 4.0 -number_of_straps $count
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strip_spacing \
  -pitch $pitch -offset $strip_offset -number_of_straps 1
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# The partition brings its supply out as TopMetal1 pins, which the TopMetal2
# straps above join through vias alone.
define_pdn_grid -name partitions -macro -cells srx_link -halo {2.4 2.4 2.4 2.4} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
