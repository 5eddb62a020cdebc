# Setup and hold of the flat design, one mode and corner a session
if {[catch {
  source [file dirname [info script]]/flat_load.tcl

  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts [format "OWN %s wns %.4f tns %.4f negative %d" $check [expr {$worst * 1e9}] [expr {$total * 1e9}] [llength $ends]]
  }

  # Worst paths for the log
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -fields {slew cap fanout} -digits 3
  puts "OWN done"
} message]} {
  puts "OWN error $message"
  exit 2
}
