# ============================================================================
# spares.tcl : spare cell clusters for metal-only fixes
# ============================================================================

# Sourced by a level's placement after global placement when spare_cells is
# set, and by its tree stage for the spare flops' clocks. Every cluster has
# every kind; a small cluster has one of each.

# ----------------------------------------------------------------------------
# Mix and reach
# ----------------------------------------------------------------------------

# kind, master, count in a full cluster
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2  NOR2x1_ASAP7_75t_R  3
  inv   INVx1_ASAP7_75t_R   3
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  xor2  XOR2x1_ASAP7_75t_R  2
  buf2  BUFx2_ASAP7_75t_R   2
  buf4  BUFx4_ASAP7_75t_R   1
  hb1   HB1xp67_ASAP7_75t_R 2
  sdfh  SDFHx1_ASAP7_75t_R  2
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# The top's fixes are mostly repeaters and hold cells on the bus hops, so its
# full clusters carry fewer gates.
if {$design_name eq "rona_mxq"} {
  set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x1_ASAP7_75t_R  1
    buf2  BUFx2_ASAP7_75t_R   2
    buf4  BUFx4_ASAP7_75t_R   2
    hb1   HB1xp67_ASAP7_75t_R 2
    sdfh  SDFHx1_ASAP7_75t_R  1
  }
}

# Cluster lattice, um. In the slice each line of sites is shifted by half a
# pitch, so that no point lies more than 11.5 um from a site; the top has
# one line along the spine's centre. The reach that the sites are planned
# for stays under the specification's (15 um slice, 40 um top), since
# legalization, repair and the cluster's own spread move cells by a few um.
# A site that falls in a macro, its halo or a fence moves to the nearest
# free row if that lies within spare_snap, and is dropped otherwise.
if {$design_name eq "mxq_slice"} {
  set spare_pitch      {20.0 17.3}
  set spare_offset     {10.0 8.0}
  set spare_plan_reach 12.5
  set spare_spine      {}
  set spare_snap       4.5
} else {
  set spare_pitch      {44.0 44.0}
  set spare_offset     {0.0 22.0}
  set spare_plan_reach 36.0
  set spare_spine      113.292
  set spare_snap       20.0
}

# Spare flops join leaves within spare_leaf_reach um; the top keeps them off
# the stations' leaves, which it tunes against the slices, and off its tree
# builder's sinks (spare_release_flops).
if {$design_name eq "mxq_slice"} {
  set spare_leaf_reach       12.0
  set spare_barred_registers {}
  set spare_tree_sinks       1
} else {
  set spare_leaf_reach       20.0
  set spare_barred_registers {^u_(dn|up)_station[0-9]+[./]}
  set spare_tree_sinks       0
}

# Room around a cluster's centre, um, and the width of its rows
set spare_clearance 1.5
set spare_row_width 3.2

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

# Boxes, in um, where no spare may sit: macros and slices with their halos,
# fences and placement blockages
proc spare_blocked_boxes {{fences 1}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL" && $halo ne ""} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend boxes [list [expr {([$box xMin] - [lindex $grow 0]) / double($dbu)}] \
                        [expr {([$box yMin] - [lindex $grow 1]) / double($dbu)}] \
                        [expr {([$box xMax] + [lindex $grow 2]) / double($dbu)}] \
                        [expr {([$box yMax] + [lindex $grow 3]) / double($dbu)}]]
  }
  foreach region [expr {$fences ? [$block getRegions] : {}}] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

# Row segments {x0 x1 y orient} in um, with the blocked boxes cut out
proc spare_row_segments {blocked} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set pieces [list [list $x0 $x1]]
    foreach cut $blocked {
      lassign $cut bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$bx1 <= $px0 || $bx0 >= $px1} {
          lappend kept $piece
          continue
        }
        if {$bx0 > $px0} {
          lappend kept [list $px0 $bx0]
        }
        if {$bx1 < $px1} {
          lappend kept [list $bx1 $px1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lappend segments [list {*}$piece $y0 [$row getOrient]]
    }
  }
  return $segments
}

# Nearest point to x y whose row, and the rows within the clearance above
# and below, are free for the clearance on both sides
proc spare_free_point {segments x y} {
  global spare_clearance
  set best {}
  set best_distance 1e30
  foreach segment $segments {
    lassign $segment x0 x1 row_y
    set left  [expr {$x0 + $spare_clearance}]
    set right [expr {$x1 - $spare_clearance}]
    if {$left > $right} {
      set left  [expr {($x0 + $x1) / 2.0}]
      set right $left
    }
    set px [expr {min(max($x, $left), $right)}]
    set py [expr {$row_y + 0.135}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Centres of the standard cells after global placement, um. Global
# placement leaves some top cells over the slices, which legalization moves
# into the spine, so cells over a macro are left out.
proc spare_cell_centres {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set over 1
        break
      }
    }
    if {!$over} {
      lappend centres [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $centres
}

# Points of every row outside the macros, fences included, every
# spare_sample_x um along a row and every spare_sample_rows rows. Repair and
# the tree add cells after the spares, wherever the rows leave room, so the
# sites must reach every row and not only the cells already placed.
set spare_sample_x    2.0
set spare_sample_rows 5

proc spare_row_points {} {
  global spare_sample_x spare_sample_rows
  set points {}
  set index 0
  foreach segment [spare_row_segments [spare_blocked_boxes 0]] {
    lassign $segment x0 x1 y
    if {[incr index] % $spare_sample_rows != 0} {
      continue
    }
    for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + $spare_sample_x}]} {
      lappend points [list $x [expr {$y + 0.135}]]
    }
    lappend points [list [expr {$x1 - 0.5}] [expr {$y + 0.135}]]
  }
  return $points
}

proc spare_nearest {sites x y} {
  set nearest 1e30
  foreach site $sites {
    lassign $site sx sy
    set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
  }
  return $nearest
}

# Grid sites that some cell needs, moved to free rows, then small clusters
# beside the cells that the grid leaves out of reach, farthest first
proc spare_sites {} {
  global spare_pitch spare_offset spare_plan_reach spare_spine spare_snap
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set segments [spare_row_segments [spare_blocked_boxes]]
  set centres  [spare_cell_centres]

  lassign $spare_pitch  pitch_x pitch_y
  lassign $spare_offset offset_x offset_y
  set sites {}
  set line 0
  for {set y $offset_y} {$y < $height} {set y [expr {$y + $pitch_y}]} {
    set xs {}
    if {$spare_spine ne ""} {
      set xs [list $spare_spine]
    } else {
      set shift [expr {$line % 2 == 0 ? 0.0 : $pitch_x / 2.0}]
      for {set x [expr {$offset_x + $shift}]} {$x < $width} {set x [expr {$x + $pitch_x}]} {
        lappend xs $x
      }
    }
    incr line
    foreach x $xs {
      set point [spare_free_point $segments $x $y]
      if {$point eq "" || hypot([lindex $point 0] - $x, [lindex $point 1] - $y) > $spare_snap
          || [spare_nearest $sites {*}$point] < 0.5 * min($pitch_x, $pitch_y)} {
        continue
      }
      set needed 0
      foreach centre $centres {
        lassign $centre cx cy
        if {hypot($cx - [lindex $point 0], $cy - [lindex $point 1]) <= $spare_plan_reach} {
          set needed 1
          break
        }
      }
      if {$needed} {
        lappend sites [list {*}$point full]
      }
    }
  }

  set targets [concat $centres [spare_row_points]]
  set nearest {}
  foreach target $targets {
    lappend nearest [spare_nearest $sites {*}$target]
  }
  for {set round 0} {$round < 200} {incr round} {
    set farthest {}
    set farthest_distance $spare_plan_reach
    foreach target $targets distance $nearest {
      if {$distance > $farthest_distance} {
        set farthest_distance $distance
        set farthest $target
      }
    }
    if {$farthest eq ""} {
      return $sites
    }
    set point [spare_free_point $segments {*}$farthest]
    if {[spare_nearest $sites {*}$point] < 1.0} {
      error [format "spares: no free site reaches the row at %.2f %.2f um" {*}$farthest]
    }
    lappend sites [list {*}$point small]
    lassign $point px py
    set updated {}
    foreach target $targets distance $nearest {
      lassign $target tx ty
      lappend updated [expr {min($distance, hypot($tx - $px, $ty - $py))}]
    }
    set nearest $updated
  }
  error "spares: the sites do not converge"
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Each cluster's cells go in rows of spare_row_width around its site, on the
# site grid, for the legalizer to settle among the placed cells. Logic
# inputs and the flops' D, SE and SI take the cluster's tie cell, outputs
# stay open, and the flops' clocks join the clock net so that the tree
# builder takes them.
proc spare_insert {} {
  global spare_kinds spare_tie_master spare_row_width site_width row_height report_dir
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set sites [spare_sites]
  set report [open [file join $report_dir spares.csv] w]
  puts $report "cluster,kind,x_um,y_um,cells"

  set cluster 0
  set total 0
  set area 0.0
  foreach site $sites {
    lassign $site sx sy size
    set prefix [format "spare_c%02d" $cluster]
    set cells {}
    foreach {kind master_name count} $spare_kinds {
      set number [expr {$size eq "full" ? $count : 1}]
      for {set index 1} {$index <= $number} {incr index} {
        lappend cells [list ${prefix}_${kind}_$index $master_name]
      }
    }
    lappend cells [list ${prefix}_tie $spare_tie_master]

    set x_start [expr {$sx - $spare_row_width / 2.0}]
    set x $x_start
    set row 0
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    set instances {}
    foreach cell $cells {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        error "spares: no master $master_name"
      }
      set cell_width [expr {[$master getWidth] / double($dbu)}]
      if {$x + $cell_width > $x_start + $spare_row_width && $x > $x_start} {
        incr row
        set x $x_start
      }
      set offset [expr {($row % 2 == 0 ? 1 : -1) * (($row + 1) / 2)}]
      set inst [odb::dbInst_create $block $master $name]
      set location_x [expr {round(round($x / $site_width) * $site_width * $dbu)}]
      set location_y [expr {round((floor($sy / $row_height) + $offset) * $row_height * $dbu)}]
      $inst setLocation $location_x $location_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $cell_width}]
      lappend instances $inst
      set area [expr {$area + $cell_width * $row_height}]
    }

    foreach inst $instances {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master_name eq $spare_tie_master} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDF* $master_name]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1

    puts $report [format "%s,%s,%.3f,%.3f,%d" $prefix $size $sx $sy [llength $instances]]
    incr total [llength $instances]
    incr cluster
  }
  close $report
  puts [format "spares: %d clusters, %d cells with their ties, %.1f um2" $cluster $total $area]
}

# ----------------------------------------------------------------------------
# Spare flops' clocks
# ----------------------------------------------------------------------------

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Through buffers and inverters, the loads of a net and the source of one
proc spare_loads_through {net} {
  set loads {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc spare_source_through {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [spare_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers behind the data ports, which set the level's port timing, and
# the slices' clock pins at the top
proc spare_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [spare_loads_through $net] {
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] 1
        }
      }
    } else {
      set inst [spare_source_through $net]
      if {$inst ne "" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return $registers
}

# The spare flops join the clock net at placement, so that the placer sees
# them. At the top they leave it while the tree is built: 32 of them spread
# over the strips and channels took the tree's balance of the slices' clock
# pins from 5 ps (release 2.0) to 26 ps, and 12.8 ps without them. In the
# slice the tree keeps them, since the tree built without them lost 17 ps of
# setup slack on a lane's shift path. spare_hang_flops puts them back.
proc spare_release_flops {} {
  set block [ord::get_db_block]
  set released 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      incr released
    }
  }
  puts "spares: $released flops off the clock net while the tree is built"
}

# After the tree, each spare flop goes on the nearest net of the
# free-running tree that clocks no port register, no slice and no register
# that spare_barred_registers matches, measured to the nearest pin of the
# net. If that net clocks registers and lies within spare_leaf_reach, the
# flop joins it; otherwise the flop takes a leaf buffer of its own beside it,
# driven from that net, so that no long branch loads a net above port
# registers or station leaves, whose delay the top tunes. The buffer and its
# net take different names, since a netlist keeps cells and nets in one
# name space.
proc spare_hang_flops {} {
  global spare_leaf_reach spare_barred_registers clock_buffers
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set db    [ord::get_db]
  set port_registers [spare_port_registers]
  set root [[$block findBTerm clk] getNet]

  # Nets of the free-running tree, from the clock port through buffers
  set tree {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # Open nets with their pins' places, and whether they clock registers
  set open {}
  set candidates {}
  set leaf_nets [dict create]
  set open_leaves [dict create]
  foreach net $tree {
    set barred 0
    set leaf 0
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      lappend places [$inst getLocation]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$master isBlock] || [dict exists $port_registers [$inst getName]]
          || ($spare_barred_registers ne "" && [regexp $spare_barred_registers [$inst getName]])} {
        set barred 1
      }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set leaf 1
      }
    }
    dict set leaf_nets [$net getName] $leaf
    if {!$barred} {
      lappend open [list $net $leaf $places]
    }
  }

  # Only leaves and the nets right above them, so that a spare is clocked
  # near the registers' insertion
  foreach entry $open {
    lassign $entry net leaf
    set low $leaf
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
          && [dict exists $leaf_nets [[$output getNet] getName]] && [dict get $leaf_nets [[$output getNet] getName]]} {
        set low 1
      }
    }
    if {$low} {
      lappend candidates $entry
      dict set open_leaves [$net getName] $leaf
    }
  }
  if {[llength $candidates] == 0} {
    error "spares: no net of the free-running tree is open to spare flops"
  }

  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend spares $inst
    }
  }
  set on_leaves 0
  set own_leaves 0
  set leaf_master [$db findMaster [lindex $clock_buffers 0]]
  foreach flop $spares {
    set clock_pin [$flop findITerm CLK]
    set current [$clock_pin getNet]
    if {$current ne "NULL" && [dict exists $open_leaves [$current getName]]
        && [dict get $open_leaves [$current getName]]} {
      incr on_leaves
      continue
    }
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 0
    foreach candidate $candidates {
      lassign $candidate net leaf places
      foreach place $places {
        lassign $place x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    lassign $best net leaf
    $clock_pin disconnect
    if {$leaf && $best_distance <= $spare_leaf_reach * $dbu} {
      $clock_pin connect $net
      incr on_leaves
      continue
    }
    set name clock_leaf_[$flop getName]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clock_leaf_net_[$flop getName]]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $clock_pin connect $leaf_net
    incr own_leaves
  }
  puts [format "spares: %d flops on the tree, %d on leaves without port registers, %d on leaf buffers of their own" \
          [llength $spares] $on_leaves $own_leaves]
}
