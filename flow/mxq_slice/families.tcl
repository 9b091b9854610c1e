# ============================================================================
# families.tcl : worst late path of each path family of the slice
# ============================================================================

# Run on a stage's database (FLOW_IN) in a session with one corner
# (FLOW_CORNERS, slow for setup); the report goes to FLOW_OUT. A placed
# database is timed with placement estimates and ideal clocks, a later one
# with its propagated tree, and a finished one with its extraction. The
# constraints bring the uncertainty and the variation derates, and the scan
# flops and clock gates are in the netlist from the floorplan on.

set report_file [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join [file dirname $report_file] families.odb]
source [file join [file dirname [info script]] setup.tcl]

set stage [file tail [file dirname [file normalize $flow_in]]]
if {$stage in {cts route finish}} {
  set ::clock_tree_built 1
}
flow_read_design
set corner [lindex $flow_corners 0]
set spef [file rootname $flow_in].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {$stage in {route}} {
  estimate_parasitics -global_routing
  set parasitics "global route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Register pins by name pattern
proc pins_of {pattern pin} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
    }
  }
  return $found
}

set block [ord::get_db_block]
set sram_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
}
set gate_enables {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_enables [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
}

set families [list \
  "lane shift adders (scale register to shift register)" \
    [list -from [pins_of {*u_lane.in_scale_q*} CLK] -to [pins_of {*u_lane.l1_shift*} D]] \
  "stochastic-rounding bits to the output code" \
    [list -from [pins_of {*u_lane.l2_random*} CLK] -to [pins_of {*u_lane.out_code*} D]] \
  "SRAM read through the rotation to the lane inputs" \
    [list -through $sram_outputs -to [pins_of {*u_lane.in_elem_q*} D]] \
  "column maximum loop" \
    [list -from [pins_of {u_blockmax.column_max*} CLK] -to [pins_of {u_blockmax.column_max*} D]] \
  "clock-gate enables" \
    [list -to $gate_enables] \
  "any path" \
    [list]]

set stream [open $report_file w]
puts $stream "Worst late path by family, mxq_slice, corner $corner, $stage stage, $parasitics, ps"
puts $stream ""
puts $stream [format "%-54s %9s %9s %9s %s" family slack arrival required "start -> end"]
set details {}
foreach {title options} $families {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  if {[llength $paths] == 0} {
    error "no path found for the family '$title'"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $stream [format "%-54s %9.1f %9.1f %9.1f %s -> %s" $title [get_property $path slack] \
                  [get_property $path arrival] [get_property $path required] $start $end]
  lappend details $title $options
}
close $stream
foreach {title options} $details {
  set stream [open $report_file a]
  puts $stream "\n==== $title"
  close $stream
  report_checks -path_delay max {*}$options -fields {slew cap fanout} >> $report_file
}
puts "families: $report_file"
