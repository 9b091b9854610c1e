# ============================================================================
# station_measure.tcl : stations' clock leaves against their slices
# ============================================================================

# Run in a session with one corner (FLOW_CORNERS) on the database just after
# the tree (FLOW_IN). For every leaf of the stations' registers it writes the
# leaf's latency with no delay cell and with each cell of STATION_CELLS ahead
# of it, and the middle of the band of the slices' registers that its
# station talks to, to the CSV file that FLOW_OUT names.

set result_file [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join [file dirname $result_file] station_measure.odb]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design
set corner [lindex $flow_corners 0]
estimate_parasitics -placement

source [file join $flow_root flow rona_mxq slice_insertion.tcl]
source [file join $flow_root flow rona_mxq station_clocks.tcl]

# ----------------------------------------------------------------------------
# Band of each row's slices
# ----------------------------------------------------------------------------

proc slice_register {name} {
  set pin [get_pins $name/clk]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0
                + [slice_insertion $pin]}]
}

# A down station feeds the slices' input registers and an up station takes
# their output registers, whose means the slice's clock report gives beside
# the port registers' mean that the view carries.
set stream [open [file join $block_view_dir ${block_master}_clock_$corner.rpt]]
set report [read $stream]
close $stream
foreach {label key} {"port registers" port "input registers" dn "output registers" up} {
  if {![regexp -line "^$label\\s+\\d+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s*$" $report -> register_mean($key)]} {
    error "no '$label' row in the slice's clock report at $corner"
  }
}

set leaves [station_leaves]
set stream [open $result_file w]
puts $stream "corner,leaf,rows,mixed,cell,latency_ps,target_ps,slew_ps"

set targets [dict create]
dict for {name leaf} $leaves {
  lassign $leaf loads rows mixed pins sides
  set sum 0.0
  set count 0
  foreach row $rows {
    foreach slice [list u_slice[expr {2 * $row}] u_slice[expr {2 * $row + 1}]] {
      foreach side $sides {
        set sum [expr {$sum + [slice_register $slice] + $register_mean($side) - $register_mean(port)}]
        incr count
      }
    }
  }
  dict set targets $name [expr {$sum / $count}]
  puts $stream [format "%s,%s,%s,%d,none,%.2f,%.2f,%.2f" $corner $name [join $rows " "] $mixed \
                  [station_latency $pins] [dict get $targets $name] [station_slew $pins]]
}

# ----------------------------------------------------------------------------
# Each cell ahead of each leaf
# ----------------------------------------------------------------------------

set cells               [regexp -all -inline {\S+} $::env(STATION_CELLS)]
set station_pair_buffer $::env(STATION_PAIR_BUFFER)
set station_pair_delays [regexp -all -inline {\S+} $::env(STATION_PAIR_DELAYS)]
dict for {name leaf} $leaves {
  lassign $leaf loads rows mixed pins
  set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
                -buffer_name station_clock_trial -net_name station_clock_trial]
  foreach cell $cells {
    if {$cell ne [lindex $cells 0]} {
      replace_cell $buffer $cell
    }
    puts $stream [format "%s,%s,%s,%d,%s,%.2f,%.2f,%.2f" $corner $name [join $rows " "] $mixed $cell \
                    [station_latency $pins] [dict get $targets $name] [station_slew $pins]]
  }
  replace_cell $buffer [lindex $cells 0]

  # On a leaf that also clocks other registers the cell drives the stations'
  # pins, which a delay cell drives too slowly, so a delay cell goes ahead
  # of a buffer there.
  if {$mixed} {
    replace_cell $buffer $station_pair_buffer
    set delay ""
    foreach cell $station_pair_delays {
      if {$delay eq ""} {
        set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
                     -buffer_name station_clock_trial -net_name station_clock_trial]
      } else {
        replace_cell $delay $cell
      }
      puts $stream [format "%s,%s,%s,%d,%s,%.2f,%.2f,%.2f" $corner $name [join $rows " "] $mixed \
                      $cell+$station_pair_buffer [station_latency $pins] [dict get $targets $name] [station_slew $pins]]
    }
  }
}
close $stream
puts "stations' clocks at $corner: [dict size $leaves] leaves measured with [llength $cells] cells"
