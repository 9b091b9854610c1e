# ============================================================================
# clock_report.tcl : clock latency by level at one corner
# ============================================================================

# Run in a session with one corner (FLOW_CORNERS) on a stage's database
# (FLOW_IN); the report goes to FLOW_OUT. A latency is the midpoint of the
# early and late arrival at a clock pin, as the port budgets take it. A
# slice's registers count with the insertion delay that its timing view gives
# at the slew on its clock pin.

set report_file [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join [file dirname $report_file] clock_report.odb]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design
set corner [lindex $flow_corners 0]

set spef [file rootname $flow_in].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[file tail [file dirname $flow_in]] in {route finish}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Slice insertion delay from its view
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] slice_insertion.tcl]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Top registers go by unit, with each station row on its own.
set level_order {}
proc add_sink {level value} {
  global levels level_order
  if {![info exists levels($level)]} {
    lappend level_order $level
  }
  lappend levels($level) $value
}

set trunk_end [get_pins -quiet clock_trunk_centre*/Y]
if {[llength $trunk_end] == 1} {
  add_sink "trunk at spine centre" [latency $trunk_end]
}

set slice_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    lappend slice_names [$inst getName]
  }
}
foreach name [lsort -dictionary $slice_names] {
  set pin [get_pins $name/clk]
  set at_pin [latency $pin]
  set inside [slice_insertion $pin]
  set slice_pin($name) $at_pin
  set slice_register($name) [expr {$at_pin + $inside}]
  add_sink "slice clock pins" $at_pin
  add_sink "slice registers" $slice_register($name)
}

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  if {[regexp {^(u_(?:dn|up)_station\d+)} $name -> unit]} {
  } elseif {[regexp {^(scan_(?:in|out)_reg)_} $name -> unit]} {
  } elseif {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
  } else {
    set unit other
  }
  add_sink $unit [latency $pin]
  lappend top_latencies [latency $pin]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set stream [open $report_file w]
puts $stream "Clock latency at corner $corner, ps ([file tail [file dirname $flow_in]] stage)"
puts $stream ""
puts $stream [format "%-22s %6s %8s %8s %8s %8s" level sinks min mean max skew]
foreach level $level_order {
  lassign [stats $levels($level)] count low mean high
  puts $stream [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $level $count $low $mean $high [expr {$high - $low}]]
}

lassign [stats $top_latencies] count top_low top_mean top_high
set registers [concat $top_latencies $levels(slice registers)]
lassign [stats $registers] count all_low all_mean all_high
puts $stream ""
puts $stream [format "%-40s %8.1f" "skew of the top's registers" [expr {$top_high - $top_low}]]
puts $stream [format "%-40s %8.1f" "skew of top and slice registers" [expr {$all_high - $all_low}]]
puts $stream [format "%-40s %8.1f" "mean of the top's registers" $top_mean]

# Stations against the registers of their row's slices
puts $stream ""
puts $stream [format "%-22s %-10s %8s %8s %8s" stations slice station slice difference]
set worst 0.0
foreach level $level_order {
  if {![regexp {^u_(dn|up)_station(\d+)$} $level -> side row]} {
    continue
  }
  lassign [stats $levels($level)] count station_low station_mean station_high
  foreach slice [list u_slice[expr {2 * $row}] u_slice[expr {2 * $row + 1}]] {
    foreach station [list $station_low $station_high] {
      set difference [expr {$station - $slice_register($slice)}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
    }
    puts $stream [format "%-22s %-10s %8.1f %8.1f %8.1f" $level $slice $station_mean \
                    $slice_register($slice) [expr {$station_mean - $slice_register($slice)}]]
  }
}
puts $stream ""
puts $stream [format "%-40s %8.1f" "largest station to slice difference" $worst]
close $stream
puts [format "clock %s: top skew %.1f, top and slices %.1f, station to slice %.1f ps" \
        $corner [expr {$top_high - $top_low}] [expr {$all_high - $all_low}] $worst]
