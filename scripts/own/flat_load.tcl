# Flat design for the own timing checks, one mode and one corner a session
# Environment: OWN_LEVEL (top or link), OWN_MODE, OWN_CORNER (slow or fast),
# OWN_LIBS, OWN_TOP_NETLIST, OWN_LINK_NETLIST, OWN_TOP_SPEF, OWN_LINK_SPEF,
# OWN_ROOT, and OWN_EXTRA_SDC for a negative case. OWN_PARASITICS=none loads no SPEF and is only for trying a
# script on a database that is not routed yet.

proc own_env {name} {
  if {![info exists ::env($name)]} {
    error "missing: environment variable $name"
  }
  return $::env($name)
}

proc own_file {path} {
  if {![file readable $path]} {
    error "missing: $path"
  }
  return $path
}

set own_level [own_env OWN_LEVEL]
set own_mode [own_env OWN_MODE]
set own_corner [own_env OWN_CORNER]
set own_root [own_env OWN_ROOT]
set own_parasitics spef
if {[info exists ::env(OWN_PARASITICS)]} {
  set own_parasitics $::env(OWN_PARASITICS)
}
if {$own_level ni {top link}} {
  error "OWN_LEVEL must be top or link, not $own_level"
}
if {$own_mode ni {func shift}} {
  error "OWN_MODE must be func or shift, not $own_mode"
}
set own_links {}
if {$own_level eq "top"} {
  set own_links {u_link0 u_link1 u_link2 u_link3}
}

# Libraries and netlists
foreach lib [own_env OWN_LIBS] {
  read_liberty [own_file $lib]
}
read_verilog [own_file [own_env OWN_LINK_NETLIST]]
if {$own_level eq "top"} {
  read_verilog [own_file [own_env OWN_TOP_NETLIST]]
  link_design srx_top
} else {
  link_design srx_link
}

# Parasitics, one SPEF a level
if {$own_parasitics eq "spef"} {
  if {$own_level eq "top"} {
    read_spef [own_file [own_env OWN_TOP_SPEF]]
    foreach link $own_links {
      read_spef -path $link [own_file [own_env OWN_LINK_SPEF]]
    }
  } else {
    read_spef [own_file [own_env OWN_LINK_SPEF]]
  }
} elseif {$own_parasitics ne "none"} {
  error "OWN_PARASITICS must be spef or none, not $own_parasitics"
} else {
  puts "note: no parasitics loaded, so wires count as ideal"
}

# Constraints of the mode
set ::env(SIGNOFF_MODE) $own_mode
set ::clock_tree_built 1
if {$own_level eq "top"} {
  read_sdc [own_file $own_root/constraints/srx_top_$own_mode.sdc]
} else {
  read_sdc [own_file $own_root/constraints/srx_link.sdc]
}
set_propagated_clock [all_clocks]

# The top's SDC stops at the partition pins, so the partition's own
# crossing bounds are applied again inside each copy. They are read from the
# partition's SDC, from its crossing section on, with cell and port names
# taken relative to the copy.
proc own_partition_crossings {root links} {
  set sdc [own_file $root/constraints/srx_link.sdc]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set start [string first "# Crossings, lclk to pclk" $text]
  if {$start < 0} {
    error "srx_link.sdc has no section '# Crossings, lclk to pclk'"
  }
  set crossings [string range $text $start end]
  rename ::get_cells ::own_real_get_cells
  rename ::get_ports ::own_real_get_ports
  foreach link $links {
    set ::own_prefix $link
    proc ::get_cells {pattern} {
      set found {}
      foreach name $pattern {
        lappend found {*}[::own_real_get_cells $::own_prefix/$name]
      }
      if {![llength $found]} { error "no cell matches $pattern in $::own_prefix" }
      return $found
    }
    proc ::get_ports {pattern} {
      set found {}
      foreach name $pattern {
        lappend found {*}[get_pins $::own_prefix/$name]
      }
      if {![llength $found]} { error "no pin matches $pattern in $::own_prefix" }
      return $found
    }
    if {[catch {uplevel #0 $crossings} message]} {
      rename ::get_cells {}
      rename ::get_ports {}
      rename ::own_real_get_cells ::get_cells
      rename ::own_real_get_ports ::get_ports
      error "partition crossings in $link: $message"
    }
  }
  rename ::get_cells {}
  rename ::get_ports {}
  rename ::own_real_get_cells ::get_cells
  rename ::own_real_get_ports ::get_ports
  puts "partition crossings applied in [llength $links] copies"
}
if {$own_level eq "top"} {
  own_partition_crossings $own_root $own_links
}

# A negative case adds its own constraints last
if {[info exists ::env(OWN_EXTRA_SDC)] && $::env(OWN_EXTRA_SDC) ne ""} {
  read_sdc [own_file $::env(OWN_EXTRA_SDC)]
  puts "note: extra constraints $::env(OWN_EXTRA_SDC)"
}

puts "loaded: level $own_level mode $own_mode corner $own_corner parasitics $own_parasitics"
