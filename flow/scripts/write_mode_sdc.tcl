# Self-contained SDC of one mode of a routed database, for the hand-off
# Reads SRX_ODB, SRX_SDC, SRX_LIB_FILES and SIGNOFF_MODE, writes SRX_OUT.
source $::env(SRX_SCRIPTS)/strict_sdc.tcl
set ::clock_tree_built 1
foreach lib $::env(SRX_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRX_ODB)
read_sdc $::env(SRX_SDC)
write_sdc -no_timestamp $::env(SRX_OUT)
