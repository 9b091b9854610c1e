# ============================================================================
# port_timing.tcl : port figures of the block, from its view or flat
# ============================================================================

# Seen to fail on a bad input: with PORT_VIEW naming the slice's slow view
# the session stops with "PORT FAIL view func slow: the view holds no cell
# rona_mxq" and exits 1.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc stop {text} {
  puts "PORT FAIL $::source $::mode $::corner: $text"
  exit 1
}

set source   [setting PORT_SOURCE]
set mode     [setting PORT_MODE]
set corner   [setting PORT_CORNER]
set sdc      [setting PORT_SDC]
set netlist  [setting PORT_NETLIST]
set out_file [setting PORT_OUT]
set platform [setting PLATFORM_DIR [file join [setting FLOW_HOME] platforms asap7]]
set slices   {0 1 2 3 4 5 6 7}

file mkdir [file dirname $out_file]
file delete $out_file [file rootname $out_file]_reference.csv

# ============================================================================
# Inputs
# ============================================================================

foreach path [list $sdc $netlist] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "no input at $path"
  }
}

switch $corner {
  slow    { set process SS }
  fast    { set process FF }
  typical { set process TT }
  default { stop "unknown corner $corner" }
}

set stream [open $sdc]
set sdc_text [read $stream]
close $stream
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)" $sdc_text -> uncertainty($side)]} {
    stop "no $side uncertainty in $sdc"
  }
}

set lib_dir [file join $platform lib NLDM]
proc read_cell_libraries {vts} {
  global lib_dir process
  foreach vt $vts {
    foreach {group version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                    SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty [file join $lib_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}${suffix}]
    }
  }
}

# ============================================================================
# Design
# ============================================================================

if {$source eq "view"} {
  set view [setting PORT_VIEW]
  if {![file isfile $view]} {
    stop "no view at $view"
  }

  # The driving cell of the SDC comes from the kit.
  read_cell_libraries RVT
  read_liberty $view
  if {[llength [get_lib_cells -quiet */rona_mxq]] != 1} {
    stop "the view holds no cell rona_mxq"
  }

  # The wrapper has the block's own ports and wires each to the cell, so
  # the SDC applies unchanged and no wire sits between port and pin.
  set stream [open $netlist]
  set declarations {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^module rona_mxq\M} $line]} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations $direction [string trim $range] $name
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $stream
  if {[llength $declarations] == 0} {
    stop "no ports of rona_mxq in $netlist"
  }

  set wrapper [file rootname $out_file].v
  set stream [open $wrapper w]
  set names [lmap {direction range name} $declarations { set name }]
  puts $stream "module rona_mxq_wrapper ([join $names {, }]);"
  foreach {direction range name} $declarations {
    puts $stream "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  puts $stream "  rona_mxq u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream

  read_verilog $wrapper
  if {![link_design rona_mxq_wrapper]} {
    stop "the wrapper does not link"
  }
} elseif {$source eq "flat"} {
  set top_spef   [setting PORT_TOP_SPEF]
  set slice_spef [setting PORT_SLICE_SPEF]
  foreach path [list $top_spef $slice_spef] {
    if {![file isfile $path] || [file size $path] == 0} {
      stop "no input at $path"
    }
  }

  # Loaded as the flat timing check loads them, but from one netlist that
  # holds both modules
  read_cell_libraries {RVT LVT SLVT}
  read_liberty [file join $lib_dir fakeregfile_128x64.lib]
  read_verilog $netlist
  if {![link_design rona_mxq]} {
    stop "rona_mxq does not link"
  }

  # A module missing from the netlist links as an empty black box.
  foreach slice $slices {
    if {[llength [get_cells -quiet u_slice$slice/*]] == 0} {
      stop "u_slice$slice has no cells in $netlist"
    }
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path u_slice$slice $slice_spef
  }
} else {
  stop "PORT_SOURCE must be view or flat"
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$source eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# Pessimism removal is off. It changed none of these figures in a trial at
# the fast corner and made the flat session three times as long.
sta::set_crpr_enabled 0

set period [get_property [get_clocks clk] period]

# The register whose clock arrival the SDC's budgets count from. In the
# wrapper this is the view's clk pin, which carries no insertion delay.
set budget_clock [at_mean_arrival clk]
set at [lsearch -exact $budget_clock -reference_pin]
if {$at < 0} {
  stop "the SDC's budgets count from no register"
}
set reference [lindex $budget_clock $at+1]
set stream [open [file rootname $out_file]_reference.csv w]
puts $stream "mode,corner,source,pin,early_ps,late_ps"
puts $stream [join [list $mode $corner $source [get_full_name $reference] \
                      [format %.2f [get_property $reference arrival_min_rise]] \
                      [format %.2f [get_property $reference arrival_max_rise]]] ,]
close $stream

# ============================================================================
# Port figures
# ============================================================================

# Times count from the clock's edge at the clk port, ahead of its driving
# cell. An input's figure is taken at the port before its own driving cell,
# so it holds that cell's delay into the port's load.
#
# Every port of a bus has the same outside delay, so one path per bus gives
# the arrival at an input or the required time at an output, and each bit's
# own slack gives the rest. The first and last bit are both traced, and a
# difference between them stops the session.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc figure {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.2f $value]
}

# Arrival at an input, or required time at an output, for max or min paths
proc outside_time {port delay} {
  if {[get_property $port direction] eq "input"} {
    set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    if {$path eq ""} {
      return none
    }
    return [get_property [lindex [get_property $path points] 0] arrival]
  }
  set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
  if {$path eq ""} {
    return none
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  return [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
}

set clock_ports [get_ports -quiet clk]
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] ""] $port
}

set stream [open $out_file w]
puts $stream "mode,corner,source,port,direction,late_ps,early_ps"
dict for {bus ports} $buses {
  foreach delay {max min} {
    set times {}
    foreach port [lsort -unique [list [lindex $ports 0] [lindex $ports end]]] {
      lappend times [outside_time $port $delay]
    }
    set times [lsort -unique $times]
    if {[llength $times] > 1 && ("none" in $times
                                 || [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] > 0.01)} {
      stop "$bus has outside times $times ($delay) on its first and last bit"
    }
    set bus_time($delay) [lindex $times 0]
  }

  foreach port $ports {
    set direction [get_property $port direction]
    set late  none
    set early none
    set slack [get_property $port slack_max]
    if {[finite $slack] && [finite $bus_time(max)]} {
      if {$direction eq "input"} {
        set late [expr {$period - $uncertainty(setup) - $bus_time(max) - $slack}]
      } else {
        set late [expr {$bus_time(max) - $slack}]
      }
    }
    set slack [get_property $port slack_min]
    if {[finite $slack] && [finite $bus_time(min)]} {
      if {$direction eq "input"} {
        set early [expr {$bus_time(min) - $slack - $uncertainty(hold)}]
      } else {
        set early [expr {$bus_time(min) + $slack}]
      }
    }
    puts $stream [join [list $mode $corner $source [get_full_name $port] $direction \
                          [figure $late] [figure $early]] ,]
  }
}
close $stream
puts "PORT DONE $source $mode $corner: [dict size $buses] port groups"
