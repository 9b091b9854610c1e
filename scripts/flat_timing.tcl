# ============================================================================
# flat_timing.tcl : flat timing of the top and slices, one corner
# ============================================================================

# Seen to fail on a bad input: with FLAT_SLICE naming the top's finish folder
# the session stops with "FLAT FAIL func slow: no slice netlist at ..." and
# exits 1.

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
  puts "FLAT FAIL $::mode $::corner: $text"
  exit 1
}

set mode      [setting FLAT_MODE]
set corner    [setting FLAT_CORNER]
set top_dir   [setting FLAT_TOP]
set slice_dir [setting FLAT_SLICE]
set out_dir   [setting FLAT_OUT]
set platform  [setting PLATFORM_DIR [file join [setting FLOW_HOME] platforms asap7]]
set slices    {0 1 2 3 4 5 6 7}

file mkdir $out_dir
foreach name {done summary.csv segments.csv budgets.csv clocks.csv pairs.csv station_pairs.csv} {
  file delete [file join $out_dir $name]
}

# ============================================================================
# Inputs
# ============================================================================

# A speed grade (FLOW_GRADE) has a functional SDC of its own; shift mode is
# the same at every grade.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
if {$grade ne "" && $mode eq "func"} {
  set sdc [file normalize constraints/rona_mxq_$grade.func.sdc]
} else {
  set sdc [file normalize constraints/rona_mxq.$mode.sdc]
}
set top_netlist   [file join $top_dir rona_mxq.v]
set top_spef      [file join $top_dir rona_mxq.spef]
set slice_netlist [file join $slice_dir mxq_slice.v]
set slice_spef    [file join $slice_dir mxq_slice.spef]

foreach {label path} [list "constraints" $sdc "top netlist" $top_netlist "top SPEF" $top_spef \
                        "slice netlist" $slice_netlist "slice SPEF" $slice_spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "no $label at $path"
  }
}

switch $corner {
  slow    { set process SS }
  fast    { set process FF }
  typical { set process TT }
  default { stop "unknown corner $corner" }
}

# Clock uncertainty as the SDC sets it, for the equivalent output delays
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)" $sdc_text -> uncertainty($side)]} {
    stop "no $side uncertainty in $sdc"
  }
}

# ============================================================================
# Design
# ============================================================================

set lib_dir [file join $platform lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach {group version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                  SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty [file join $lib_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}${suffix}]
  }
}
read_liberty [file join $lib_dir fakeregfile_128x64.lib]

# Fill, decap and tap cells have no Liberty view and stay black boxes.
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design rona_mxq]} {
  stop "rona_mxq does not link"
}
foreach slice $slices {
  if {[llength [get_cells -quiet u_slice$slice]] != 1} {
    stop "no instance u_slice$slice"
  }
}

read_spef $top_spef
foreach slice $slices {
  read_spef -path u_slice$slice $slice_spef
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC has no register file, so the slices' derate for its typical
# view is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set clock  [get_clocks clk]
set period [get_property $clock period]

# ASAP7's Liberty and the SDC count in ps; the reports give ns.
proc ns {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.4f [expr {$value / 1000.0}]]
}

# ============================================================================
# Whole design
# ============================================================================

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

set stream [open [file join $out_dir summary.csv] w]
puts $stream "mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
puts $stream [join [list $mode $corner [ns $setup_wns] [ns $setup_tns] [ns $hold_wns] [ns $hold_tns]] ,]
close $stream

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > [file join $out_dir setup_paths.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > [file join $out_dir hold_paths.rpt]

# Long hop, input register to the last row's down station
set hop_from [get_cells -quiet u_in_port.in_data_q*]
set hop_to   [get_cells -quiet u_dn_station3.*]
if {[llength $hop_from] == 0 || [llength $hop_to] == 0} {
  stop "no input register or row-3 down station for the long hop"
}
report_checks -path_delay max -from $hop_from -to $hop_to -format full_clock_expanded \
  -fields {fanout cap slew} > [file join $out_dir long_hop_setup.rpt]
report_checks -path_delay min -from $hop_from -to $hop_to -format full_clock_expanded \
  -fields {fanout cap slew} > [file join $out_dir long_hop_hold.rpt]

# ============================================================================
# Bus segments
# ============================================================================

# Worst slack of the paths that match, or none
proc worst {delay arguments} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$arguments]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# An empty list would lift the limit on that end, so it stops the session.
proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    stop "no cells match $pattern"
  }
  return $found
}

proc slice_pins {slice ports} {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins -quiet u_slice$slice/$port]
  }
  if {[llength $pins] == 0} {
    stop "no pins u_slice$slice/$ports"
  }
  return $pins
}

set down_ports  {in_valid in_type in_data[*]}
set up_ports    {row_valid row_field[*] row_scale[*] col_valid col_field[*] col_scale[*]}
set outputs     [concat [cells u_out_row.*] [cells u_out_col.*]]
set rd_adv_reg  [cells u_flow_ctrl.rd_adv_q*]
set reset_regs  [cells u_reset.*]

set segments {}
for {set row 0} {$row < 4} {incr row} {
  set down [cells u_dn_station$row.*]
  set up   [cells u_up_station$row.*]
  lappend segments "input registers to down station $row" \
    [list -from [cells u_in_port.*] -to $down]
  lappend segments "rd_adv to down station $row"      [list -from $rd_adv_reg -to $down]
  lappend segments "reset to down station $row"       [list -from $reset_regs -to $down]
  lappend segments "reset to up station $row"         [list -from $reset_regs -to $up]
  foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    lappend segments "down station $row to slice $slice" \
      [list -from $down -through [slice_pins $slice $down_ports]]
    lappend segments "rd_adv down station $row to slice $slice" \
      [list -from $down -through [slice_pins $slice rd_adv]]
    lappend segments "reset down station $row to slice $slice" \
      [list -from $down -through [slice_pins $slice rst_n]]
    lappend segments "slice $slice to up station $row" \
      [list -through [slice_pins $slice $up_ports] -to $up]
    lappend segments "rd_free slice $slice to up station $row" \
      [list -through [slice_pins $slice rd_free] -to $up]
  }
  lappend segments "up station $row to output registers" [list -from $up -to $outputs]
  lappend segments "rd_free up station $row to flow control" \
    [list -from $up -to [cells u_flow_ctrl.*]]
}

set stream [open [file join $out_dir segments.csv] w]
puts $stream "mode,corner,segment,setup_ns,hold_ns"
foreach {name arguments} $segments {
  puts $stream [join [list $mode $corner $name [ns [worst max $arguments]] [ns [worst min $arguments]]] ,]
}
close $stream

# ============================================================================
# Clock arrival at the registers
# ============================================================================

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late]
      && abs($early) < 1e9 && abs($late) < 1e9} {
    return [expr {($early + $late) / 2.0}]
  }
  return none
}

# The tree's sinks are the flops. The register files and clock gates are left
# out, as the port budgets' mean arrival leaves them out.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set value [latency $pin]
  if {$value eq "none"} {
    continue
  }
  set register_latency($name) $value
  if {[regexp {^u_slice(\d+)/} $name -> slice]} {
    lappend group_latency(slice$slice) $value
  } elseif {[regexp {^(u_[a-z_]+\d*)\.} $name -> unit]} {
    lappend group_latency($unit) $value
    lappend group_latency(top) $value
  } else {
    lappend group_latency(scan_ports) $value
    lappend group_latency(top) $value
  }
}

# Each slice's own tree starts at the first cell behind its clock pin.
foreach slice $slices {
  set entry none
  foreach pin [get_pins -of_objects [get_nets u_slice$slice/clk]] {
    if {[get_property $pin direction] eq "input"} {
      set entry [latency $pin]
      break
    }
  }
  set slice_entry($slice) $entry
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set stream [open [file join $out_dir clocks.csv] w]
puts $stream "mode,corner,group,sinks,min_ns,mean_ns,max_ns,skew_ns,entry_ns"
foreach group [lsort -dictionary [array names group_latency]] {
  set values $group_latency($group)
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set entry none
  if {[regexp {^slice(\d+)$} $group -> slice]} {
    set entry $slice_entry($slice)
  }
  puts $stream [join [list $mode $corner $group [llength $values] [ns $low] [ns [mean $values]] \
                        [ns $high] [ns [expr {$high - $low}]] [ns $entry]] ,]
}
close $stream

# ============================================================================
# Station and slice register pairs
# ============================================================================

# The worst path to each endpoint across a slice's pins gives the station
# register and the slice register at its ends.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return [get_full_name $other]
    }
  }
  return ""
}

# Every pair goes to station_pairs.csv too, with the station's register and
# its latency and the slice's register and its latency, for the stations'
# clock table of each leaf.
set stream [open [file join $out_dir pairs.csv] w]
puts $stream "mode,corner,slice,direction,pairs,station_minus_slice_min_ns,station_minus_slice_max_ns"
set pair_stream [open [file join $out_dir station_pairs.csv] w]
puts $pair_stream "mode,corner,slice,direction,station_clock_pin,slice_clock_pin,station_ns,slice_ns"
foreach slice $slices {
  foreach direction {down up} {
    if {$direction eq "down"} {
      set pins [slice_pins $slice [concat $down_ports rd_adv rst_n]]
    } else {
      set pins [slice_pins $slice [concat $up_ports rd_free]]
    }
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 2000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set differences {}
    foreach path $paths {
      set start [clock_pin_of [get_property $path startpoint]]
      set end   [clock_pin_of [get_property $path endpoint]]
      if {![info exists register_latency($start)] || ![info exists register_latency($end)]} {
        continue
      }
      if {$direction eq "down"} {
        lappend differences [expr {$register_latency($start) - $register_latency($end)}]
        set station_pin $start
        set slice_pin   $end
      } else {
        lappend differences [expr {$register_latency($end) - $register_latency($start)}]
        set station_pin $end
        set slice_pin   $start
      }
      puts $pair_stream [join [list $mode $corner $slice $direction $station_pin $slice_pin \
                                 [ns $register_latency($station_pin)] [ns $register_latency($slice_pin)]] ,]
    }
    if {[llength $differences] == 0} {
      puts $stream [join [list $mode $corner $slice $direction 0 none none] ,]
    } else {
      puts $stream [join [list $mode $corner $slice $direction [llength $differences] \
                            [ns [tcl::mathfunc::min {*}$differences]] \
                            [ns [tcl::mathfunc::max {*}$differences]]] ,]
    }
  }
}
close $stream
close $pair_stream

# ============================================================================
# Slice port budgets
# ============================================================================

# An input's arrival is taken at the first cell behind the slice pin, and an
# output's required time at the cell that drives it. Both therefore include
# the slice's own wire to its pin, about a picosecond.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc input_arrivals {pin} {
  set late  {}
  set early {}
  foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {[get_property $leaf direction] ne "input"} {
      continue
    }
    foreach edge {rise fall} {
      set value [get_property $leaf arrival_max_$edge]
      if {[finite $value]} { lappend late $value }
      set value [get_property $leaf arrival_min_$edge]
      if {[finite $value]} { lappend early $value }
    }
  }
  return [list $late $early]
}

proc output_required {pin} {
  set late  {}
  set early {}
  foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {[get_property $leaf direction] ne "output"} {
      continue
    }
    foreach edge {rise fall} {
      set arrival [get_property $leaf arrival_max_$edge]
      set slack   [get_property $leaf slack_max_$edge]
      if {[finite $arrival] && [finite $slack]} { lappend late [expr {$arrival + $slack}] }
      set arrival [get_property $leaf arrival_min_$edge]
      set slack   [get_property $leaf slack_min_$edge]
      if {[finite $arrival] && [finite $slack]} { lappend early [expr {$arrival - $slack}] }
    }
  }
  return [list $late $early]
}

# The budgets of the slice's constraints, by which sign-off judges it. The
# functional ones are the same in ps at 941 and 833 ps (the grades' slice
# SDCs derive them). In shift mode the outputs' minimum is -40 ps, as in
# constraints/mxq_slice.shift.sdc; up to release 2.0 this check held them to
# 0 ps, stricter than the slice was signed off for.
if {$mode eq "func"} {
  array set budget {input_max 400 input_min 0 output_max 350 output_min -40}
} else {
  array set budget {input_max 4000 input_min 0 output_max 4000 output_min -40}
}
set input_groups  {in_valid in_type in_data rd_adv rst_n scan_in}
set output_groups {rd_free row_valid row_field row_scale col_valid col_field col_scale scan_out}

set stream [open [file join $out_dir budgets.csv] w]
puts $stream "mode,corner,slice,port,direction,max_ns,max_budget_ns,min_ns,min_budget_ns"
foreach slice $slices {
  set reference [mean $group_latency(slice$slice)]
  foreach direction {input output} {
    foreach group [set ${direction}_groups] {
      set late  {}
      set early {}
      foreach pin [get_pins -quiet "u_slice$slice/$group u_slice$slice/$group\[*\]"] {
        if {$direction eq "input"} {
          lassign [input_arrivals $pin] arrivals_late arrivals_early
          foreach value $arrivals_late  { lappend late  [expr {$value - $reference}] }
          foreach value $arrivals_early { lappend early [expr {$value - $reference}] }
        } else {
          lassign [output_required $pin] required_late required_early
          foreach value $required_late {
            lappend late [expr {$period + $reference - $uncertainty(setup) - $value}]
          }
          foreach value $required_early {
            lappend early [expr {$reference + $uncertainty(hold) - $value}]
          }
        }
      }
      set high [expr {[llength $late]  ? [tcl::mathfunc::max {*}$late]  : "none"}]
      set low  [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : "none"}]
      puts $stream [join [list $mode $corner $slice $group $direction [ns $high] \
                            [ns $budget(${direction}_max)] [ns $low] [ns $budget(${direction}_min)]] ,]
    }
  }
}
close $stream

set stream [open [file join $out_dir done] w]
close $stream
puts "FLAT DONE $mode $corner: setup WNS [ns $setup_wns] ns, hold WNS [ns $hold_wns] ns"
