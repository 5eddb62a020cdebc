# LEF abstracts read back on the kit's technology
# Environment: VIEW_TECH_LEF and VIEW_LEFS, pairs of file and block name.

read_lef $::env(VIEW_TECH_LEF)
foreach {lef name} $::env(VIEW_LEFS) {
  read_lef $lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "VIEW lef $name missing"
    continue
  }
  set signals 0
  set supplies 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      incr signals
    }
  }
  set units [[ord::get_db] getDbuPerMicron]
  puts [format "VIEW lef %s %s %.2f %.2f %d %d" $name [$master getType] \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $signals $supplies]
}
puts "VIEW done"
