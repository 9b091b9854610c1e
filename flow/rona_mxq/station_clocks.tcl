# ============================================================================
# station_clocks.tcl : clock leaves of the stations' registers
# ============================================================================

set station_pattern {^u_(dn|up)_station([0-9]+)[./]}

# Leaf nets that clock station registers: name -> {loads rows mixed pins
# sides}, sides dn or up. A delay
# cell ahead of a leaf's driver takes the driver's inputs as its loads; on a
# leaf that also clocks other registers it drives the stations' pins alone.
proc station_leaves {} {
  global station_pattern
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {![regexp $station_pattern [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set leaves [get_full_name $net] $net
  }
  set result [dict create]
  foreach name [lsort [dict keys $leaves]] {
    set net [dict get $leaves $name]
    set station_loads {}
    set other_loads 0
    set rows {}
    set sides {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[regexp $station_pattern [get_full_name $load] -> side row]} {
        lappend station_loads $load
        lappend rows $row
        lappend sides $side
      } else {
        incr other_loads
      }
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$other_loads == 0 && [llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set loads [get_pins -of_objects $inst -filter "direction == input"]
      set mixed 0
    } else {
      set loads $station_loads
      set mixed 1
    }
    dict set result $name [list $loads [lsort -unique $rows] $mixed $station_loads [lsort -unique $sides]]
  }
  return $result
}

proc station_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc station_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}
