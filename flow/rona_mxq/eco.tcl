# ============================================================================
# eco.tcl : top limit and slack repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Violations
# ============================================================================

# Pin names hold bus brackets, which get_pins would read as a pattern.
proc eco_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Limit report rows {name limit value} within the margin
proc eco_limit_rows {check margin args} {
  global report_dir eco_corner
  set file [file join $report_dir eco_limits.tmp]
  flow_with_free_ports {
    report_check_types -$check -max_count 1000000 -corner $eco_corner -digits 4 {*}$args > $file
  }
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $file

  set rows {}
  set pattern {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$}
  foreach line $lines {
    if {[regexp $pattern [string trim $line] -> name limit value]} {
      if {$value > (1.0 - $margin) * $limit} {
        lappend rows [list $name $limit $value]
      }
    }
  }
  return $rows
}

proc eco_net_over {net} {
  global limit_margin
  foreach check {max_slew max_capacitance} {
    if {[llength [eco_limit_rows $check $limit_margin -net [get_full_name $net]]] > 0} {
      return 1
    }
  }
  return 0
}

proc eco_hold_slack {endpoint} {
  set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# ============================================================================
# Cell choice
# ============================================================================

# Stronger cells of the same function, smallest first
#
# The same threshold voltage comes before LVT and LVT before SLVT. Barred
# cells are taken only where the present cell is barred too, so that a scan
# flop can grow into its own larger sizes.
proc eco_stronger_cells {inst output} {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || [get_property $inst is_macro]} {
    return {}
  }
  set port [get_property $output liberty_port]
  set port_name [get_property $port name]
  set resistance [get_property $port drive_resistance]
  set vt ""
  regexp {_(R|L|SL)$} [get_property $cell name] -> vt
  set barred [get_property $cell dont_use]

  set ranked {}
  foreach candidate [sta::find_equiv_cells $cell] {
    if {[get_property $candidate dont_use] && !$barred} {
      continue
    }
    set candidate_resistance ""
    foreach lib_pin [get_lib_pins -of_objects $candidate] {
      if {[get_property $lib_pin name] eq $port_name} {
        set candidate_resistance [get_property $lib_pin drive_resistance]
      }
    }
    if {$candidate_resistance eq "" || $candidate_resistance >= $resistance} {
      continue
    }
    set name [get_property $candidate name]
    set candidate_vt ""
    regexp {_(R|L|SL)$} $name -> candidate_vt
    set rank [expr {$candidate_vt eq $vt ? 0 : ($candidate_vt eq "L" ? 1 : 2)}]
    lappend ranked [list $name $rank [get_property $candidate area] $candidate_resistance]
  }

  # Stable sorts, the last key first
  set ranked [lsort -real -index 3 $ranked]
  set ranked [lsort -real -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  return [lmap entry $ranked {lindex $entry 0}]
}

# ============================================================================
# Edits
# ============================================================================

# The database escapes the brackets in instance names and the timer does
# not, so changed cells are kept under their database names.
proc eco_db_name {inst} {
  global block
  return [[$block findInst [get_full_name $inst]] getName]
}

proc eco_resize {inst cell reason} {
  global resized changed
  set name [get_full_name $inst]
  set old [get_property $inst ref_name]
  if {[info exists resized($name)]} {
    set old [lindex $resized($name) 0]
  }
  replace_cell $inst $cell
  set resized($name) [list $old $cell $reason]
  set changed([eco_db_name $inst]) 1
  puts [format "eco resize %-40s %s -> %s (%s)" $name $old $cell $reason]
}

proc eco_pin_location {pin} {
  global block units
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc eco_buffer {loads cell location reason} {
  global added changed
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name eco_buf -net_name eco_net]
  set name [get_full_name $buffer]
  set added($name) [list $cell $reason]
  set changed([eco_db_name $buffer]) 1
  puts [format "eco add    %-40s %s (%s)" $name $cell $reason]
}

# Net near a limit
#
# The driver takes the smallest stronger cell that brings the net within the
# margin. Where none does, or a port or a block drives, one buffer takes the
# pins over, or every load when the driver itself is over. It is placed
# halfway to those loads, because on the long wires that remain a buffer
# beside the driver left the far pins as slow as before.
proc eco_repair_net {net rows} {
  global limit_buffer
  lassign [lindex $rows 0] name limit value check
  set reason [format "%s %s %.1f of %.1f" $check $name $value $limit]
  set over {}
  foreach row $rows {
    set pin [get_pins -quiet [eco_pattern [lindex $row 0]]]
    if {$pin eq ""} {
      puts "eco left   $reason, [lindex $row 0] is a port"
      return
    }
    lappend over $pin
  }

  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver ne ""} {
    set inst [get_cells -of_objects $driver]
    set present [get_property $inst ref_name]
    foreach cell [eco_stronger_cells $inst $driver] {
      replace_cell $inst $cell
      if {![eco_net_over $net]} {
        replace_cell $inst $present
        eco_resize $inst $cell $reason
        return
      }
    }
    replace_cell $inst $present
    lassign [eco_pin_location $driver] driver_x driver_y
  } else {
    lassign [eco_pin_location [lindex [get_ports -of_objects $net] 0]] driver_x driver_y
  }

  set loads {}
  foreach pin $over {
    if {[get_property $pin direction] eq "output"} {
      set loads [get_pins -of_objects $net -filter "direction==input"]
      break
    }
    lappend loads $pin
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [eco_pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set location [list [expr {($driver_x + $sum_x / $count) / 2}] [expr {($driver_y + $sum_y / $count) / 2}]]
  eco_buffer $loads $limit_buffer $location $reason
}

# Late path
#
# The slowest stage that can grow takes the next stronger cell. A stage whose
# growth takes the endpoint's hold below 0 at any corner, as a faster delay
# cell would, is passed over for the next slowest.
proc eco_repair_setup {path} {
  global changed
  set endpoint [get_property $path endpoint]
  set reason [format "setup %s %.1f" [get_full_name $endpoint] [get_property $path slack]]
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend stages [list $pin [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }

  set hold_before [eco_hold_slack $endpoint]
  foreach stage [lsort -real -decreasing -index 1 $stages] {
    set pin [lindex $stage 0]
    set inst [get_cells -of_objects $pin]
    set cells [eco_stronger_cells $inst $pin]
    if {[info exists changed([eco_db_name $inst])] || [llength $cells] == 0} {
      continue
    }
    set present [get_property $inst ref_name]
    replace_cell $inst [lindex $cells 0]
    set hold_after [eco_hold_slack $endpoint]
    replace_cell $inst $present
    if {$hold_after < 0 && $hold_after < $hold_before} {
      continue
    }
    eco_resize $inst [lindex $cells 0] $reason
    return
  }
  puts "eco left   $reason, no stage on the path can grow"
}

# Early path, one delay cell before the endpoint
proc eco_repair_hold {path} {
  global hold_cells hold_buffer
  set endpoint [get_property $path endpoint]
  set reason [format "hold %s %.1f" [get_full_name $endpoint] [get_property $path slack]]
  if {[get_property $endpoint is_port]} {
    puts "eco left   $reason, the endpoint is a port"
    return
  }
  unset_dont_use $hold_cells
  eco_buffer [list $endpoint] $hold_buffer [eco_pin_location $endpoint] $reason
  set_dont_use $hold_cells
}

# Slice output beyond its budget
#
# The flat check holds the top's part of each slice output, from the slice's
# mean register clock to the latest required time at the pin, within the
# slice's output budget. Here the mean is the slice's clock pin plus the
# whole tree's mean insertion of the slice's clock report. Paths whose part
# comes within the margin are returned for setup repair.
proc eco_budget_paths {} {
  global block_view_dir eco_corner budget_output_max budget_repair_margin
  set report [file join $block_view_dir mxq_slice_clock_$eco_corner.rpt]
  set insertion ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^whole tree\s+\d+\s+\S+\s+\S+\s+(\S+)} $line -> insertion]} {
      break
    }
  }
  close $stream
  if {$insertion eq ""} {
    error "eco: no whole tree mean in $report"
  }
  set period [get_property [get_clocks clk] period]
  set stream [open $::sdc_file]
  set sdc_text [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $sdc_text -> uncertainty]} {
    error "eco: no setup uncertainty in $::sdc_file"
  }
  set paths {}
  foreach slice [get_cells u_slice*] {
    set clock_pin [get_pins -of_objects $slice -filter "name == clk"]
    set reference [expr {[get_property $clock_pin arrival_max_rise] + $insertion}]
    foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
      set path [lindex [find_timing_paths -path_delay max -corner $eco_corner -through $pin \
                          -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set required [expr {[get_property $point arrival] + [get_property $path slack]}]
          set outside [expr {$period + $reference - $uncertainty - $required}]
          if {$outside > $budget_output_max - $budget_repair_margin} {
            puts [format "eco budget %s %.1f ps outside the slice" [get_full_name $pin] $outside]
            lappend paths $path
          }
          break
        }
      }
    }
  }
  return $paths
}

# ============================================================================
# Rounds
# ============================================================================

# Sign-off read slews up to 9 % above this extraction on the routed top
# (0.322 ns for 0.294 at one buffer input), so every pin within
# eco_limit_margin (setup.tcl, 10 %) of its limit is taken as over it.
set eco_corner   slow
set limit_margin $eco_limit_margin
set limit_buffer BUFx4_ASAP7_75t_R
set hold_buffer  HB1xp67_ASAP7_75t_R
set eco_rounds   4

array set resized  {}
array set added    {}
array set rerouted {}

# Each round edits on the last extraction and routes and extracts again, so
# that a buffered net is judged on its own wires in the next round.
flow_extract

for {set round 1} {$round <= $eco_rounds} {incr round} {
  array unset changed
  array set changed {}

  set limit_rows {}
  foreach {check label} {max_slew slew max_capacitance load} {
    foreach row [eco_limit_rows $check $limit_margin] {
      lappend limit_rows [concat $row $label]
    }
  }
  set late_paths [find_timing_paths -path_delay max -corner $eco_corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1]
  set early_paths [find_timing_paths -path_delay min -corner $eco_corner -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]
  set budget_paths {}
  if {$budget_repair} {
    set budget_paths [eco_budget_paths]
  }
  puts [format "eco round %d: %d pins near a limit, %d setup and %d hold endpoints below 0" \
          $round [llength $limit_rows] [llength $late_paths] [llength $early_paths]]
  if {$budget_repair} {
    puts [format "eco round %d: %d slice outputs near their budget" $round [llength $budget_paths]]
  }
  if {[llength $limit_rows] + [llength $late_paths] + [llength $early_paths] + [llength $budget_paths] == 0} {
    break
  }

  global_route -start_incremental

  # Limits by net
  array unset net_rows
  array set net_rows {}
  set nets {}
  foreach row $limit_rows {
    set name [lindex $row 0]
    set pin [get_pins -quiet [eco_pattern $name]]
    if {$pin eq ""} {
      set pin [get_ports [eco_pattern $name]]
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![info exists net_rows($net_name)]} {
      lappend nets $net_name
    }
    lappend net_rows($net_name) $row
  }
  foreach net_name $nets {
    eco_repair_net [get_nets [eco_pattern $net_name]] $net_rows($net_name)
  }

  # Slack
  foreach path $late_paths {
    eco_repair_setup $path
  }
  foreach path $early_paths {
    eco_repair_hold $path
  }
  foreach path $budget_paths {
    eco_repair_setup $path
  }

  # --------------------------------------------------------------------------
  # Legalization of the changed cells
  # --------------------------------------------------------------------------

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # --------------------------------------------------------------------------
  # Routing of the changed nets
  # --------------------------------------------------------------------------

  foreach name [array names changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set rerouted([$net getName]) $round
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $report_dir eco_drc.rpt] -verbose 0

  flow_extract
}

check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set stream [open [file join $report_dir eco_changes.rpt] w]
puts $stream "cells resized [array size resized], added [array size added], nets rerouted [array size rerouted]"
puts $stream ""
foreach name [lsort [array names resized]] {
  lassign $resized($name) old new reason
  puts $stream [format "resized   %-40s %-24s -> %-24s %s" $name $old $new $reason]
}
foreach name [lsort [array names added]] {
  lassign $added($name) cell reason
  puts $stream [format "added     %-40s %-24s %s" $name $cell $reason]
}
foreach name [lsort [array names rerouted]] {
  puts $stream [format "rerouted  %s" $name]
}
close $stream
puts "eco: [array size resized] cells resized, [array size added] added, [array size rerouted] nets rerouted"

set left [concat [eco_limit_rows max_slew $limit_margin] [eco_limit_rows max_capacitance $limit_margin]]
puts "eco: [llength $left] pins left within [expr {round($limit_margin * 100)}] % of a limit"
flow_report_timing eco

flow_write_stage
