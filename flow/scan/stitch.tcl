# ============================================================================
# stitch.tcl : scan chains by location after global placement
# ============================================================================

# Each chain takes a band of equal flop count, running east through the lower
# half of its band and back west through the upper half, so that it starts
# and ends beside its pins on the west edge. The scan flops have QN only, so
# every chain inverts from stage to stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_column_width 10.0

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || $port eq ""} {
    error "the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block [$inst getName]_scan_out]
    $output connect $net
  }
  return $net
}

# The tied-low logic that drove a scan output is removed once nothing reads it.
proc scan_remove_dead {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $block $input
  }
}

proc scan_order {flops} {
  global scan_column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / $scan_column_width))}]
    set y_key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $x $y $column $y_key]
  }
  return [lsort -integer -index 3 [lsort -real -index 4 $keyed]]
}

# ----------------------------------------------------------------------------
# Flops of this level
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flops [lsort -real -index 2 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]

  set outward [scan_order [lrange $band 0 [expr {$half - 1}]]]
  set inward  [lreverse [scan_order [lrange $band $half end]]]
  set order   [concat $outward $inward]

  # A chain must not end on a flop whose output is already a port.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [llength [[scan_output_net $block [lindex $order $end 0]] getBTerms]] > 0} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }

  set index   [expr {$scan_first_chain + $chain}]
  set net     [scan_port_net $block "scan_in\[$index\]"]
  foreach item $order {
    set inst [lindex $item 0]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL" && [$input getNet] ne ""} {
      $input disconnect
    }
    $input connect $net
    set net [scan_output_net $block $inst]
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL" || $out_port eq ""} {
    error "the design has no port scan_out\[$index\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL" && $old_net ne ""} {
    $out_port disconnect
    scan_remove_dead $block $old_net
  }
  $out_port connect $net
  set scan_chain_flops($index) [llength $order]
  puts [format "scan chain %2d: %5d flops" $index [llength $order]]
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set stream [open [file join $report_dir scan_chains.rpt] w]
puts $stream [format "%-6s %6s" chain flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [expr {$scan_first_chain + $chain}]
  puts $stream [format "%-6d %6d" $index $scan_chain_flops($index)]
}
close $stream
