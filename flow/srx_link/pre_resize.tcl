# Scan port buffers of srx_link, ahead of the repair after global placement
# insert_buffer stops with EST-0104 once parasitics are estimated, so this
# runs in the repair step's fresh session, before its estimate.
source $::env(SRX_SCRIPTS)/port_buffers.tcl

srx_buffer_ports {scan_in* scan_out*} sg13g2_buf_2
