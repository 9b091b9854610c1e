# ============================================================================
# block_views.tcl : abstract and one corner's timing view of a level
# ============================================================================

# One session per corner, because a session with several corners gives every
# view the slow clock-to-output. FLOW_CORNERS names the corner, FLOW_IN the
# database and FLOW_OUT the folder of the views.

set ::env(TIMING_VIEW) 1
set level $::env(FLOW_LEVEL)
set view_dir [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join $view_dir $level.odb]
source [file join [file dirname [info script]] .. $level setup.tcl]

set source_stage [file tail [file dirname [file normalize $flow_in]]]
if {$source_stage in {cts route finish eco}} {
  set ::clock_tree_built 1
}
flow_read_design
if {[llength $flow_corners] != 1} {
  error "a timing view needs a session with one corner, not '$flow_corners'"
}
set corner [lindex $flow_corners 0]

# The stage's own extraction when it has one, else placement estimates
set spef [file rootname $flow_in].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $view_dir
write_timing_model -corner $corner -library_name ${design_name}_$corner \
  [file join $view_dir ${design_name}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}

# ----------------------------------------------------------------------------
# Clock report of the slice's port registers
# ----------------------------------------------------------------------------

# A grade that balances the top on the slice's port registers (G-1 of the
# design review's release 2.0 part) sets slice_clock_report. The report
# gives, at this corner, the clock insertion delay from the clock pin to the
# registers behind the data ports, and to every clock sink of the tree, and
# a copy of the view in views/balance/ takes the port registers' mean
# insertion as both its shortest and longest clock tree path, for the top's
# tree and clock reports.
if {[info exists slice_clock_report] && $slice_clock_report} {
  set data_inputs  [get_ports {rst_n in_valid in_type in_data rd_adv}]
  set data_outputs [get_ports {rd_free row_valid row_field row_scale col_valid col_field col_scale}]
  set input_cells  [get_fanout -from $data_inputs -endpoints_only -only_cells]
  set output_cells [get_fanin -to $data_outputs -startpoints_only -only_cells]
  set port_names {}
  foreach side {input output} {
    set side_names($side) {}
    foreach cell [set ${side}_cells] {
      if {[get_full_name $cell] ne ""} {
        dict set port_names [get_full_name $cell] 1
        dict set side_names($side) [get_full_name $cell] 1
      }
    }
    set side_sum($side) 0.0
    set side_count($side) 0
    set side_min($side) 1e30
    set side_max($side) -1e30
  }
  set port_min 1e30
  set port_max -1e30
  set port_sum 0.0
  set tree_min 1e30
  set tree_max -1e30
  set tree_sum 0.0
  set port_count 0
  set sink_count 0
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set tree_min [expr {min($tree_min, $early)}]
    set tree_max [expr {max($tree_max, $late)}]
    set tree_sum [expr {$tree_sum + ($early + $late) / 2.0}]
    incr sink_count
    foreach side {input output} {
      if {[dict exists $side_names($side) [get_full_name [get_property $pin instance]]]} {
        set side_min($side) [expr {min($side_min($side), $early)}]
        set side_max($side) [expr {max($side_max($side), $late)}]
        set side_sum($side) [expr {$side_sum($side) + ($early + $late) / 2.0}]
        incr side_count($side)
      }
    }
    if {[dict exists $port_names [get_full_name [get_property $pin instance]]]} {
      set port_min [expr {min($port_min, $early)}]
      set port_max [expr {max($port_max, $late)}]
      set port_sum [expr {$port_sum + ($early + $late) / 2.0}]
      incr port_count
    }
  }
  if {$port_count == 0} {
    error "no port registers found for the clock report"
  }
  set port_mean [expr {$port_sum / $port_count}]
  set tree_mean [expr {$tree_sum / $sink_count}]
  set report [file join $view_dir ${design_name}_clock_$corner.rpt]
  set stream [open $report w]
  puts $stream "Clock insertion of $design_name at corner $corner, ps, from the clock pin (finish stage, extracted)"
  puts $stream "min: earliest early arrival, max: latest late arrival, mean: mean of the midpoints of early and late"
  puts $stream ""
  puts $stream [format "%-20s %6s %8s %8s %8s" sinks count min max mean]
  puts $stream [format "%-20s %6d %8.1f %8.1f %8.1f" "port registers" $port_count $port_min $port_max $port_mean]
  puts $stream [format "%-20s %6d %8.1f %8.1f %8.1f" "whole tree" $sink_count $tree_min $tree_max $tree_mean]
  foreach side {input output} {
    if {$side_count($side) > 0} {
      puts $stream [format "%-20s %6d %8.1f %8.1f %8.1f" "$side registers" $side_count($side) \
                      $side_min($side) $side_max($side) [expr {$side_sum($side) / $side_count($side)}]]
    }
  }
  close $stream
  puts [format "clock %s: port registers %.1f to %.1f ps, mean %.1f (%d); whole tree %.1f to %.1f ps, mean %.1f (%d)" \
          $corner $port_min $port_max $port_mean $port_count $tree_min $tree_max $tree_mean $sink_count]

  file mkdir [file join $view_dir balance]
  exec [flow_env PYTHON_EXE python3] [file join $flow_root flow common balance_view.py] \
    --view [file join $view_dir ${design_name}_$corner.lib] --report $report \
    --out [file join $view_dir balance ${design_name}_$corner.lib] >@ stdout 2>@ stderr
}
