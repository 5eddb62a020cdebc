# Power grid of srx_link
source $::env(SRX_SCRIPTS)/macro_grid.tcl

# Supply nets
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cells
# TopMetal1 straps are the partition's supply pins, for the top to join
# from TopMetal2. The rails reach them through stacked vias.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6}
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}

# SRAMs
srx_macro_grid sram RM_IHPSG13_2P_1024x32_c2_bm_bist 2.0 20.0
