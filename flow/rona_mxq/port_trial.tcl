# ============================================================================
# port_trial.tcl : clock leaves of the top's port registers against the mean
# ============================================================================

# Run from the tune stage (tune.tcl) in a session with one corner
# (FLOW_CORNERS) on the routed database (FLOW_IN) with its extracted
# parasitics (STATION_SPEF), with the assignment of the tune stage's round
# put in first (STATION_ASSIGN, as in station_trial.tcl). Sign-off holds the registers on the top's port
# paths within 5% of the period of the mean clock arrival at the registers.
# The session takes the mean over the top's register clock pins and, for
# every leaf net that clocks a port register further than PORT_WINDOW_PS
# from that mean, tries each cell of PORT_CELLS in place of the leaf's
# driver, where it stands and on the same wires. FLOW_OUT names the CSV
# file: for every leaf and candidate the earliest and latest latency of the
# port registers on the leaf, the worst slew at the leaf's clock pins and
# the mean. A latency is the midpoint of early and late arrival, as the
# clock report takes it.

set result_file [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join [file dirname $result_file] port_trial.odb]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design
set corner [lindex $flow_corners 0]
set spef [flow_env STATION_SPEF ""]
if {![file isfile $spef]} {
  error "port trial: no SPEF at '$spef'"
}
read_spef $spef

# An assignment (STATION_ASSIGN, rows cell,master) is put in first.
set assign_file [flow_env STATION_ASSIGN ""]
if {$assign_file ne ""} {
  set stream [open $assign_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] cell master
    set inst [get_cells $cell]
    if {[get_property $inst ref_name] ne $master} {
      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      set touch [$db_inst isDoNotTouch]
      if {$touch} {
        unset_dont_touch $inst
      }
      replace_cell $inst $master
      if {$touch} {
        set_dont_touch $inst
      }
    }
  }
  close $stream
}

set port_cells  [regexp -all -inline {\S+} $::env(PORT_CELLS)]
set port_window $::env(PORT_WINDOW_PS)

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Mean over the top's registers; the slices are macros and stay out.
set clock_pins {}
set sum 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  lappend clock_pins $pin
  set sum [expr {$sum + [latency $pin]}]
}
set mean [expr {$sum / [llength $clock_pins]}]

# Port registers: the first registers behind the data inputs and the last
# ones ahead of the outputs
set port_cells_found [dict create]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
    dict set port_cells_found [get_full_name $cell] 1
  }
}
set leaves [dict create]
foreach pin $clock_pins {
  set register [get_full_name [get_property $pin instance]]
  if {![dict exists $port_cells_found $register]} {
    continue
  }
  if {abs([latency $pin] - $mean) > $port_window} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}

proc leaf_figures {net} {
  global port_cells_found
  set low 1e30
  set high -1e30
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    if {[dict exists $port_cells_found [get_full_name [get_property $pin instance]]]} {
      set low  [expr {min($low, [latency $pin])}]
      set high [expr {max($high, [latency $pin])}]
    }
  }
  return [list $low $high $slew]
}

set stream [open $result_file w]
puts $stream "corner,leaf,driver,master,candidate,port_min_ps,port_max_ps,slew_ps,mean_ps"
foreach name [lsort [dict keys $leaves]] {
  set net [get_nets $name]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set choices $port_cells
  if {$master ni $choices} {
    set choices [concat [list $master] $choices]
  }
  set touch [[[ord::get_db_block] findInst [get_full_name $driver]] isDoNotTouch]
  if {$touch} {
    unset_dont_touch $driver
  }
  foreach candidate $choices {
    replace_cell $driver $candidate
    lassign [leaf_figures $net] low high slew
    puts $stream [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $corner $name [get_full_name $driver] \
                    $master $candidate $low $high $slew $mean]
  }
  replace_cell $driver $master
  if {$touch} {
    set_dont_touch $driver
  }
}
close $stream
puts [format "port trial at %s: mean %.1f ps, %d port registers, %d leaves beyond %.1f ps" \
        $corner $mean [dict size $port_cells_found] [dict size $leaves] $port_window]
