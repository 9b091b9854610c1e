# ============================================================================
# station_trial.tcl : each candidate cell in place of the stations' delays
# ============================================================================

# Run from the tune stage (tune.tcl) in a session with one corner
# (FLOW_CORNERS) on the routed database (FLOW_IN) with its extracted
# parasitics (STATION_SPEF).
#
# An assignment (STATION_ASSIGN, rows cell,master) is put in first. The
# station pairs of the flat timing check (STATION_PAIRS, rows register,
# station minus slice register in ps, as the layout stands) are then moved
# by each station register's latency in this session against its latency in
# the session without an assignment (STATION_BASE, rows register,latency;
# none in that first session, whose latencies are the base).
#
# For every delay cell of the stations' clocks (station_clock_delay*, put in
# by the tuning after the tree) the session swaps the cell's master for each
# candidate in turn, where it stands and on the same wires, and writes the
# worst pair of the station registers below the cell's driver: its own and
# its neighbours', whose clock the swap moves through the driver's load. A
# cell that drives a buffer of the stations' clocks is the delay of a pair
# and takes the delay cells of STATION_PAIR_DELAYS; any other takes those of
# STATION_CELLS.
#
# Where STATION_LEAF_CELLS names cells, the driver of every leaf that clocks
# station registers without a delay cell is tried with each of them too.
#
# FLOW_OUT names the CSV file of the candidates; beside it, with _latency
# before .csv, the latency of every station register under the assignment,
# and with _registers, the registers below each cell.

set result_file [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join [file dirname $result_file] station_trial.odb]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design
set corner [lindex $flow_corners 0]
set spef [flow_env STATION_SPEF ""]
if {![file isfile $spef]} {
  error "station trial: no SPEF at '$spef'"
}
read_spef $spef
source [file join $flow_root flow rona_mxq station_clocks.tcl]

set cells       [regexp -all -inline {\S+} $::env(STATION_CELLS)]
set pair_delays [regexp -all -inline {\S+} $::env(STATION_PAIR_DELAYS)]
set leaf_cells  [regexp -all -inline {\S+} [flow_env STATION_LEAF_CELLS ""]]

proc read_rows {file} {
  set rows {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lappend rows [split $line ,]
  }
  close $stream
  return $rows
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Assignment, pairs and base
# ----------------------------------------------------------------------------

set assign_file [flow_env STATION_ASSIGN ""]
set assigned 0
if {$assign_file ne ""} {
  foreach row [read_rows $assign_file] {
    lassign $row cell master
    set inst [get_cells $cell]
    if {[get_property $inst ref_name] ne $master} {
      set touch [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]
      if {$touch} {
        unset_dont_touch $inst
      }
      replace_cell $inst $master
      if {$touch} {
        set_dont_touch $inst
      }
      incr assigned
    }
  }
}

set pairs_file [flow_env STATION_PAIRS ""]
if {![file isfile $pairs_file]} {
  error "station trial: no station pairs at '$pairs_file'"
}
foreach row [read_rows $pairs_file] {
  lassign $row register difference
  lappend trial_pairs($register) $difference
}

set station_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp $station_pattern [get_full_name $pin]]} {
    lappend station_pins $pin
  }
}
set stream [open [file rootname $result_file]_latency.csv w]
puts $stream "register,latency_ps"
foreach pin $station_pins {
  set register [get_full_name [get_property $pin instance]]
  set trial_present($register) [latency $pin]
  puts $stream [format "%s,%.2f" $register $trial_present($register)]
}
close $stream

set base_file [flow_env STATION_BASE ""]
if {$base_file eq ""} {
  array set trial_base [array get trial_present]
} else {
  foreach row [read_rows $base_file] {
    lassign $row register value
    set trial_base($register) $value
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Station register clock pins below a cell, through the buffers and delay
# cells of the clock between
proc clock_pins_below {inst} {
  global station_pattern
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        if {[regexp $station_pattern [get_full_name $load]]} {
          lappend found $load
        }
      } elseif {[regexp {^(BUF|HB)} [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend queue [get_cells -of_objects $load]
      }
    }
  }
  return $found
}

proc driver_of {inst} {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc drives_station_buffer {inst} {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[string match station_clock_delay* [get_full_name [get_cells -of_objects $load]]]} {
      return 1
    }
  }
  return 0
}

# Worst pair of the registers whose clock pins are given, as they stand
proc worst_pair {pins} {
  global trial_pairs trial_present trial_base
  set worst 0.0
  foreach pin $pins {
    set register [get_full_name [get_property $pin instance]]
    if {![info exists trial_pairs($register)]} {
      continue
    }
    set shift [expr {[latency $pin] - $trial_base($register)}]
    foreach difference $trial_pairs($register) {
      set worst [expr {max($worst, abs($difference + $shift))}]
    }
  }
  return $worst
}

set stream [open $result_file w]
set map [open [file rootname $result_file]_registers.csv w]
puts $stream "corner,cell,master,candidate,latency_ps,slew_ps,worst_ps,neighbours"
puts $map "cell,register"
set count 0
foreach inst [get_cells station_clock_delay*] {
  set name [get_full_name $inst]
  set pins [clock_pins_below $inst]
  if {[llength $pins] == 0} {
    continue
  }
  foreach pin $pins {
    puts $map "$name,[get_full_name [get_property $pin instance]]"
  }
  set driver [driver_of $inst]
  set around [expr {$driver eq "" ? $pins : [clock_pins_below $driver]}]
  set master [get_property $inst ref_name]
  set choices [expr {[drives_station_buffer $inst] ? $pair_delays : $cells}]
  if {$master ni $choices} {
    set choices [concat [list $master] $choices]
  }
  # The tuning after the tree keeps its cells from repair (dont_touch).
  unset_dont_touch $inst
  foreach candidate $choices {
    replace_cell $inst $candidate
    puts $stream [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%d" $corner $name $master $candidate \
                    [station_latency $pins] [station_slew $pins] [worst_pair $around] [llength $around]]
  }
  replace_cell $inst $master
  set_dont_touch $inst
  incr count
}
# With STATION_LEAF_CELLS, the driver of each leaf that clocks station
# registers with no delay cell between takes each of those cells in turn.
set leaves 0
if {[llength $leaf_cells]} {
  foreach pin $station_pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      if {[regexp {^BUF} [get_property $inst ref_name]] && ![string match station_clock_delay* [get_full_name $inst]]} {
        set bare([get_full_name $inst]) $inst
      }
    }
  }
  foreach name [lsort -dictionary [array names bare]] {
    set inst $bare($name)
    set pins [clock_pins_below $inst]
    foreach pin $pins {
      puts $map "$name,[get_full_name [get_property $pin instance]]"
    }
    set driver [driver_of $inst]
    set around [expr {$driver eq "" ? $pins : [clock_pins_below $driver]}]
    set master [get_property $inst ref_name]
    set choices $leaf_cells
    if {$master ni $choices} {
      set choices [concat [list $master] $choices]
    }
    set touch [[[ord::get_db_block] findInst $name] isDoNotTouch]
    if {$touch} {
      unset_dont_touch $inst
    }
    foreach candidate $choices {
      replace_cell $inst $candidate
      puts $stream [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%d" $corner $name $master $candidate \
                      [station_latency $pins] [station_slew $pins] [worst_pair $around] [llength $around]]
    }
    replace_cell $inst $master
    if {$touch} {
      set_dont_touch $inst
    }
    incr leaves
  }
}

close $stream
close $map
puts "station trial at $corner: $count delay cells and $leaves leaf drivers tried, $assigned assigned first"
