# ============================================================================
# mxq_slice.tcl : round-up scale rule as an ECO on the routed slice
# ============================================================================

source [file join [file dirname [info script]] .. flow mxq_slice setup.tcl]
source [file join $flow_root tools eco.tcl]
set ::clock_tree_built 1
flow_read_design

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set eco_root  [file dirname [file normalize [info script]]]
set patch_netlist [flow_env FLOW_PATCH ""]
if {$patch_netlist eq "" || ![file exists $patch_netlist]} {
  error "FLOW_PATCH does not name the patched netlist: '$patch_netlist'"
}

proc eco_is_filler {inst} {
  global fill_masters
  return [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
}

proc eco_um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc eco_area {inst} {
  set master [$inst getMaster]
  return [expr {[eco_um [$master getWidth]] * [eco_um [$master getHeight]]}]
}

# Loads of a net through buffers and inverters
proc eco_loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach load [eco_loads_through_buffers [$output getNet]] {
        lappend loads $load
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driver of a net through buffers and inverters
proc eco_source_through_buffers {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Start design
# ----------------------------------------------------------------------------

# Every placed instance but the fillers is recorded and fixed, so that only
# the new cells move. Fillers stay free, and go only where a new cell needs
# their sites.
set start_cells [dict create]
set start_fillers 0
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst]} {
    incr start_fillers
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts [format "ECO start: %d cells fixed, %d fillers, %d nets" [dict size $start_cells] $start_fillers \
        [dict size $start_nets]]

# Free sites around the block maxima: the window holds the column and row
# maximum registers with 5 um on each side, and its fillers are the room
# that the new logic can take there.
set window {}
foreach inst [$block getInsts] {
  if {![regexp {^u_blockmax\.(column|row)_max} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$window eq ""} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$window eq ""} {
  error "no block maximum registers found"
}
set margin [expr {5 * $dbu}]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
lassign $window x0 y0 x1 y1
set window_free 0.0
set window_cells 0.0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  if {[eco_is_filler $inst]} {
    set window_free [expr {$window_free + [eco_area $inst]}]
  } else {
    set window_cells [expr {$window_cells + [eco_area $inst]}]
  }
}
puts [format "ECO block maxima window: %.1f x %.1f um at (%.1f, %.1f), cells %.1f um2, free sites %.1f um2" \
        [eco_um [expr {$x1 - $x0}]] [eco_um [expr {$y1 - $y0}]] [eco_um $x0] [eco_um $y0] \
        $window_cells $window_free]

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

# The patched netlist takes the released chains before the layout takes it
# on, so that no scan flop changes kind.
set released_netlist [file join $report_dir released.v]
set scan_netlist     [file join $report_dir patched_scan.v]
write_verilog $released_netlist
puts [exec [flow_env PYTHON python3] [file join $eco_root keep_scan.py] \
        --released $released_netlist --patched $patch_netlist --out $scan_netlist]

# The netlist change takes the wires off every net that it touches. It is
# made once as a trial to learn what it changes, taken back, and made again
# by database edits, so that released nets that only gain loads keep their
# wires and the router adds branches to the new pins, leaving the rest of
# the slice, the clock trunks among it, as it was.
proc eco_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

set start_pins [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_pins [$inst getName] [eco_connections $inst]
  }
}

eco_open_edits
eco_netlist_trial $scan_netlist

set trial_new {}
set trial_removed {}
set trial_moved_pins {}
set trial_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_is_filler $inst]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend trial_new [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                         [eco_connections $inst]]
    continue
  }
  foreach {pin net} [eco_connections $inst] {
    if {[dict get $start_pins $name] ne "" && [dict exists [dict get $start_pins $name] $pin]
        && [dict get [dict get $start_pins $name] $pin] eq $net} {
      continue
    }
    lappend trial_moved_pins [list $name $pin $net]
  }
}
dict for {name unused} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend trial_removed $name
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set trial_nets [$net getName] [$net getSigType]
  }
}
eco_undo_trial
puts [format "ECO netlist trial: %d cells come, %d go, %d pins of released cells move, %d new nets" \
        [llength $trial_new] [llength $trial_removed] [llength $trial_moved_pins] [dict size $trial_nets]]

# Replay by database edits
dict for {name type} $trial_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
}
foreach name $trial_removed {
  odb::dbInst_destroy [$block findInst $name]
}
foreach item $trial_new {
  lassign $item name master location orient pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
}
foreach item $trial_moved_pins {
  lassign $item name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}
set dead_nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "ECO netlist: replayed, $dead_nets nets left without pins removed"
flow_read_constraints

set new_cells {}
set new_flops {}
set removed_cells {}
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst] || [dict exists $start_cells [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
dict for {name record} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells "$name [lindex $record 0]"
  }
}
set new_area 0.0
foreach inst $new_cells {
  set new_area [expr {$new_area + [eco_area $inst]}]
}
puts [format "ECO netlist: %d cells added (%d flops, %.1f um2), %d removed" \
        [llength $new_cells] [llength $new_flops] $new_area [llength $removed_cells]]
foreach item $removed_cells {
  puts "  removed: $item"
}

# ----------------------------------------------------------------------------
# Clock of the new flops
# ----------------------------------------------------------------------------

# The layout hangs each new flop on a nearby leaf of the tree. A leaf that
# clocks a port register, and so sets the slice's port timing, takes no new
# flop: such flops move to the nearest other leaf of the same clock, and no
# leaf takes more than leaf_new_sinks of them, so that no net above the
# leaves gains a load and a leaf's delay moves by a few ps at most.
set leaf_new_sinks 12

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flops that a port reaches, or that reach a port, through buffers and
# inverters
proc eco_port_flops {} {
  global block
  set flops [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [eco_loads_through_buffers $net] {
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set flops [$inst getName] 1
        }
      }
    } else {
      set inst [eco_source_through_buffers $net]
      if {$inst ne "" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 1
      }
    }
  }
  return $flops
}

# Clock gate or port at the root of a clock net
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock net [$net getName] has no root"
}

set port_flops [eco_port_flops]
set port_leaves [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $port_flops [$inst getName]]} {
    dict set port_leaves [$net getName] 1
  }
  dict set leaves [$net getName] 1
}
set candidates [dict create]
dict for {name unused} $leaves {
  if {[dict exists $port_leaves $name]} {
    continue
  }
  set net [$block findNet $name]
  set driver [eco_driver $net]
  lassign [[$driver getInst] getLocation] x y
  dict lappend candidates [eco_clock_root $net] [list $net $x $y]
}
puts [format "ECO clock: %d port flops on %d leaves; %d other leaves take new flops" \
        [dict size $port_flops] [dict size $port_leaves] [expr {[dict size $leaves] - [dict size $port_leaves]}]]

set taken [dict create]
foreach flop $new_flops {
  set root [eco_clock_root [[$flop findITerm CLK] getNet]]
  if {![dict exists $candidates $root]} {
    error "no leaf without port flops under the clock root $root of [$flop getName]"
  }
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  foreach candidate [dict get $candidates $root] {
    lassign $candidate net x y
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $leaf_new_sinks} {
      continue
    }
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "the leaves under $root have no room for [$flop getName]"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $best
  dict incr taken [$best getName]
}
dict for {name count} $taken {
  puts [format "ECO clock: %-28s %2d new flops" $name $count]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The new flops become their scan twins before they are placed, since the
# twins are wider.
array set twin_of $scan_twins
set scan_flops {}
foreach flop $new_flops {
  set name   [$flop getName]
  set master [[$flop getMaster] getName]
  if {![regexp {^(.*?)_(ASAP7_75t_.*)$} $master -> base suffix] || ![info exists twin_of($base)]} {
    error "new flop $name ($master) has no scan twin"
  }
  set nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$flop getLocation]
  set index [lsearch -exact $new_cells $flop]
  odb::dbInst_destroy $flop
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin_of($base)_$suffix] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  lset new_cells $index $scan
  lappend scan_flops $scan
}
set new_flops $scan_flops

# ----------------------------------------------------------------------------
# Sites for new cells
# ----------------------------------------------------------------------------

# Fillers within filler_reach of a new cell are taken out, and the rest are
# fixed, so that the legalizer uses only those sites and the router sees the
# other fillers where they were.
set filler_reach 2.0

proc eco_free_sites {cells} {
  global block dbu filler_reach
  set reach [expr {round($filler_reach * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set near [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set box [list [expr {$x - $reach}] [expr {$y - $reach}] \
               [expr {$x + [$master getWidth] + $reach}] [expr {$y + [$master getHeight] + $reach}]]
    for {set bx [expr {[lindex $box 0] / $bucket}]} {$bx <= [lindex $box 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bucket}]} {$by <= [lindex $box 3] / $bucket} {incr by} {
        dict lappend near $bx,$by $box
      }
    }
  }
  set removed 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![eco_is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]
    set hit 0
    if {[dict exists $near $key]} {
      foreach window [dict get $near $key] {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      set area [expr {$area + [eco_area $inst]}]
      odb::dbInst_destroy $inst
      incr removed
    } elseif {![$inst isFixed]} {
      $inst setPlacementStatus FIRM
    }
  }
  return [list $removed $area]
}

proc eco_place {title cells} {
  lassign [eco_free_sites $cells] removed area
  global_connect
  set result [eco_follow_edits]
  puts [format "ECO %s: %d cells placed on the sites of %d fillers (%.1f um2); %s" \
          $title [llength $cells] $removed $area $result]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

eco_place placement $new_cells

# ----------------------------------------------------------------------------
# Scan stitching of the new flops
# ----------------------------------------------------------------------------

# Each chain is walked from its scan_in port through buffers and inverter
# pairs to its scan_out port. A new flop joins the chain of the nearest
# released flop, ahead of that flop's successor, and keeps the successor's
# hold buffers in front of it. An end of a group of new flops that lies
# more than scan_wire from its neighbour in the chain gets a buffer beside
# its driver, so that a long scan wire does not load a functional output.

proc eco_next_stage {net} {
  set next {}
  foreach iterm [eco_loads_through_buffers $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next [$iterm getInst]
    }
  }
  return $next
}

proc eco_walk_chains {} {
  global block scan_chains
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set order {}
    while {1} {
      set next [eco_next_stage $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "scan chain $chain forks after [llength $order] flops"
      }
      set flop [lindex $next 0]
      lappend order $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $order] > 100000} {
        error "scan chain $chain does not end"
      }
    }
    set end_port [$block findBTerm "scan_out\[$chain\]"]
    if {[eco_source_through_buffers [$end_port getNet]] ne [lindex $order end]} {
      error "scan chain $chain does not end on scan_out\[$chain\]"
    }
    lappend chains $order
  }
  return $chains
}

set chains [eco_walk_chains]
set chain_of [dict create]
set released_stages {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  puts [format "ECO scan chain %d before: %d flops" $chain [llength $order]]
  foreach flop [lrange $order 0 end-1] {
    dict set chain_of [$flop getName] $chain
    lassign [$flop getLocation] x y
    lappend released_stages [list $flop $x $y]
  }
}

# Each new flop joins a released flop that is not the last of its chain.
# Within scan_reach of the new flop, the chain with the most room below an
# even share of all flops is taken, else the nearest flop of any chain: a
# long scan wire would run past the clock trunks and load them.
set scan_reach 10.0
set total [llength $new_flops]
foreach order $chains {
  incr total [llength $order]
}
set share [expr {($total + $scan_chains - 1) / $scan_chains}]
set room [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set room $chain [expr {$share - [llength [lindex $chains $chain]]}]
}
set joins [dict create]
set reach [expr {round($scan_reach * $dbu)}]
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set nearest ""
  set nearest_distance 0
  set best ""
  set best_key {}
  foreach stage $released_stages {
    lassign $stage other x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
    if {$distance > $reach} {
      continue
    }
    set key [list [expr {-[dict get $room [dict get $chain_of [$other getName]]]}] $distance]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
      set best $other
      set best_key $key
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  dict lappend joins [$best getName] $flop
  dict incr room [dict get $chain_of [$best getName]] -1
}

set scan_wire 5.0

proc eco_distance {first second} {
  global dbu
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

proc eco_scan_buffer {net near} {
  global block new_cells scan_buffers
  set index [llength $scan_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_scan_buffer_$index]
  set output [odb::dbNet_create $block eco_scan_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend scan_buffers $buffer
  return $output
}

set scan_buffers {}
set added_to [dict create]
dict for {name flops} $joins {
  set previous [$block findInst $name]
  set successor [lindex [eco_next_stage [[$previous findITerm QN] getNet]] 0]
  set successor_input [$successor findITerm SI]
  set feed [$successor_input getNet]
  set enable [[$previous findITerm SE] getNet]

  # Nearest-neighbour order from the released flop
  set order {}
  lassign [$previous getLocation] px py
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [$flop getLocation] px py
  }

  if {[eco_distance $previous [lindex $order 0]] > $scan_wire} {
    set feed [eco_scan_buffer $feed $previous]
  }
  foreach flop $order {
    [$flop findITerm SI] connect $feed
    [$flop findITerm SE] connect $enable
    set feed [[$flop findITerm QN] getNet]
  }
  if {[eco_distance [lindex $order end] $successor] > $scan_wire} {
    set feed [eco_scan_buffer $feed [lindex $order end]]
  }
  $successor_input disconnect
  $successor_input connect $feed
  dict incr added_to [dict get $chain_of $name] [llength $order]
}

set chains [eco_walk_chains]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [llength [lindex $chains $chain]]
  lappend chain_lengths $length
  set added [expr {[dict exists $added_to $chain] ? [dict get $added_to $chain] : 0}]
  puts [format "ECO scan chain %d after: %d flops, %d new" $chain $length $added]
}
set new_total 0
foreach length $chain_lengths {
  incr new_total $length
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {$new_total != $scan_total} {
  error "the chains hold $new_total flops of $scan_total"
}

set scan_report [file join $flow_build $design_name place scan_chains.rpt]
file mkdir [file dirname $scan_report]
set stream [open $scan_report w]
puts $stream [format "%-6s %6s" chain flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $stream [format "%-6d %6d" $chain [lindex $chain_lengths $chain]]
}
close $stream

puts "ECO scan: [llength $scan_buffers] buffers on scan wires over $scan_wire um"
eco_place "scan buffers" $scan_buffers

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
flow_report_timing eco_placed
flow_report_path "column class loop" \
  -from [flow_unit_registers u_blockmax] -to [get_cells -quiet {u_blockmax.column_class*}]
flow_report_path "beat and row class" \
  -to [get_cells -quiet {u_blockmax.beat_class* u_blockmax.row_class*}]
flow_report_path "round-up bits" \
  -to [get_cells -quiet {u_blockmax.col_round* u_blockmax.row_round*}]
flow_report_path "scale increment" \
  -to [get_cells -quiet {u_rd_seq.r1_*_scale*}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Extraction after the incremental route took about 35 ps from the new
# paths at global route, so repair aims that far beyond the clock.
set eco_setup_margin 35

# Released cells are neither resized nor removed, and released nets that
# only join released cells are not buffered, so that repair works on the new
# logic and on the nets that gained loads alone.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || ![dict exists $start_nets [$net getName]]} {
    continue
  }
  set released 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set released 0
      break
    }
  }
  if {$released} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "ECO repair: $kept_nets released nets kept as they are"
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $eco_setup_margin
flow_repair_hold $hold_margin

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
  }
}
eco_place repair $repair_cells
flow_report_timing eco_repaired

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc [file join $report_dir eco_drc.rpt] -verbose 0
filler_placement $fill_masters
check_placement -verbose

# ----------------------------------------------------------------------------
# Start cells after the ECO
# ----------------------------------------------------------------------------

set moved 0
set resized 0
set removed 0
dict for {name record} $start_cells {
  lassign $record master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![eco_is_filler $inst] && ![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts [format "ECO start cells: %d moved, %d resized, %d removed; %d cells added" $moved $resized $removed $added]

flow_extract
flow_report_timing eco

flow_write_stage
