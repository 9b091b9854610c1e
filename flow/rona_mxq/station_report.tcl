# ============================================================================
# station_report.tcl : stations' clock leaves at one stage and one corner
# ============================================================================

# Run in a session with one corner (FLOW_CORNERS) on a stage's database
# (FLOW_IN), with the parasitics that STATION_PARASITICS names: placement
# (the placement estimate), global_route (the database's own global route,
# run again here, and its estimate), extract (extraction of the routed
# database here) or a SPEF file. For every register of
# the stations it writes its latency (the midpoint of early and late
# arrival), its leaf net and the leaf's target, the middle of the band of the
# slice registers that its station talks to, as the tuning after the tree
# takes it; for every leaf the cell that drives it, that cell's distance
# from the centre of its loads, the cells of the clock path above it and the
# leaf net's wire length. FLOW_OUT names the CSV file; a second file beside
# it, with _leaves before .csv, takes the leaves.

set result_file [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join [file dirname $result_file] station_report.odb]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design
set corner [lindex $flow_corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set parasitics [flow_env STATION_PARASITICS placement]
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
      -clock $min_clock_layer-$max_routing_layer
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  extract {
    # The timer reads extracted parasitics from a SPEF file alone.
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set spef [file rootname $result_file].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    if {![file isfile $parasitics]} {
      error "station report: no SPEF at $parasitics"
    }
    read_spef $parasitics
  }
}

source [file join $flow_root flow rona_mxq slice_insertion.tcl]
source [file join $flow_root flow rona_mxq station_clocks.tcl]

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Targets, as the tuning after the tree takes them
# ----------------------------------------------------------------------------

set stream [open [file join $block_view_dir ${block_master}_clock_$corner.rpt]]
set report [read $stream]
close $stream
foreach {label key} {"port registers" port "input registers" dn "output registers" up} {
  if {![regexp -line "^$label\\s+\\d+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s*$" $report -> register_mean($key)]} {
    error "no '$label' row in the slice's clock report at $corner"
  }
}
proc target {side row} {
  global register_mean
  set sum 0.0
  foreach slice [list u_slice[expr {2 * $row}] u_slice[expr {2 * $row + 1}]] {
    set pin [get_pins $slice/clk]
    set sum [expr {$sum + [latency $pin] + [slice_insertion $pin] + $register_mean($side) - $register_mean(port)}]
  }
  return [expr {$sum / 2.0}]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set stream [open $result_file w]
puts $stream "corner,register,side,row,leaf,latency_ps,target_ps"
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp $station_pattern $name -> side row]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set leaf_nets [get_full_name $net] 1
  puts $stream [format "%s,%s,%s,%s,%s,%.2f,%.2f" $corner [get_full_name [get_property $pin instance]] \
                  $side $row [get_full_name $net] [latency $pin] [target $side $row]]
}
close $stream

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  if {[catch {$wire getLength} length]} {
    return -1.0
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The clock path above a leaf: the driving cells from the leaf up to the
# trunk's centre, each as instance:master@x:y:w, with its location in um and
# the wire length of the net it drives (0 before routing).
proc clock_path {net_name} {
  global block
  set path {}
  set net [$block findNet $net_name]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lassign [$driver getLocation] x y
    lappend path [format "%s:%s@%.3f:%.3f:%.2f" [$driver getName] [[$driver getMaster] getName] \
                    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
                    [wire_length $net]]
    if {[string match clock_trunk_centre* [$driver getName]]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $path
}


set stream [open [file rootname $result_file]_leaves.csv w]
puts $stream "corner,leaf,driver,master,driver_to_loads_um,wire_um,loads,clock_path"
foreach name [lsort [dict keys $leaf_nets]] {
  set net [$block findNet $name]
  set driver ""
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$driver eq ""} {
    error "station report: leaf $name has no driver"
  }
  set box [$driver getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {hypot($centre_x - $sum_x / $loads, $centre_y - $sum_y / $loads) / $dbu}]
  puts $stream [format "%s,%s,%s,%s,%.2f,%.2f,%d,%s" $corner $name [$driver getName] \
                  [[$driver getMaster] getName] $distance [wire_length $net] $loads [join [clock_path $name] " > "]]
}
close $stream
puts "station report at $corner ($parasitics): [dict size $leaf_nets] leaves written to $result_file"
