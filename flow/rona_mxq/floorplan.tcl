# ============================================================================
# floorplan.tcl : top die, slice columns, spine, taps, grid and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
flow_read_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Die from the slice size
# ----------------------------------------------------------------------------

set slice_cell   [[ord::get_db] findMaster $block_master]
set slice_width  [microns [$slice_cell getWidth]]
set slice_height [microns [$slice_cell getHeight]]

set edge_x   [snap_up $channel_width $site_width]
set row_y    {}
for {set row 0} {$row < $block_rows} {incr row} {
  lappend row_y [snap_up [expr {$channel_width + $row * ($slice_height + $channel_width)}] $block_grid_y]
}
set die_width  [snap_up [expr {2 * $edge_x + $block_columns * $slice_width + $spine_width}] $site_width]
set die_height [snap_up [expr {[lindex $row_y end] + $slice_height + $channel_width}] [expr {2 * $row_height}]]
set west_x     $edge_x
set east_x     [expr {$die_width - $edge_x - $slice_width}]
set spine_x0   [expr {$west_x + $slice_width}]
set spine_x1   $east_x

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_file

puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um" \
        $die_width $die_height $slice_width $slice_height [expr {$spine_x1 - $spine_x0}]]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slice s sits in row s/2, west (mirrored) for even s, east for odd s.
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} {
    continue
  }
  if {![regexp {u_slice(\d+)$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no number"
  }
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x $west_x
    set orient MY
  } else {
    set x $east_x
    set orient R0
  }
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo_x [expr {round($block_halo_x * $dbu)}]
  set halo_y [expr {round($block_halo_y * $dbu)}]
  $inst setHalo $halo_x $halo_y $halo_x $halo_y
  puts [format "slice %-10s row %d %-2s at %8.3f %8.3f" [$inst getName] $row $orient $x $y]
  incr slices
}
if {$slices != $block_columns * $block_rows} {
  error "expected [expr {$block_columns * $block_rows}] slices, found $slices"
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

# Row pieces between a slice and the die edge are too short for a tap and
# are dropped, so the top places only in the spine and the channels.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo_x -halo_width_y $block_halo_y -row_min_width 14

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set input_ports  {}
set output_ports {}
set side_ports   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match in_* $name]} {
    lappend input_ports $name
  } elseif {[string match out_* $name]} {
    lappend output_ports $name
  } elseif {![string match scan_in* $name] && ![string match scan_out* $name]} {
    lappend side_ports $name
  }
}

# Inputs on the south edge and outputs on the north edge, within the spine
set pin_x0 [format %.3f [expr {$spine_x0 + $block_halo_x}]]
set pin_x1 [format %.3f [expr {$spine_x1 - $block_halo_x}]]
set_io_pin_constraint -pin_names $input_ports -region bottom:$pin_x0-$pin_x1
set_io_pin_constraint -pin_names $output_ports -region top:$pin_x0-$pin_x1

# West pins in the channels: the scan pins of rows 0 and 1 in the channel
# between them, of rows 2 and 3 in theirs, and the clock, reset, scan enable
# and the top's own chains in the middle channel.
proc channel_region {upper_row} {
  global row_y slice_height
  set low  [expr {[lindex $row_y [expr {$upper_row - 1}]] + $slice_height}]
  set high [lindex $row_y $upper_row]
  return left:[format %.3f-%.3f $low $high]
}

set middle_row [expr {$block_rows / 2}]
set clock_y [expr {([lindex $row_y [expr {$middle_row - 1}]] + $slice_height + [lindex $row_y $middle_row]) / 2}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 $clock_y] -force_to_die_boundary

for {set index 0} {$index < $block_columns * $block_rows} {incr index} {
  set row [expr {$index / 2}]
  set names {}
  for {set chain 0} {$chain < $block_chains} {incr chain} {
    set number [expr {$index * $block_chains + $chain}]
    lappend names "scan_in\[$number\]" "scan_out\[$number\]"
  }
  set_io_pin_constraint -pin_names $names -region [channel_region [expr {$row < $middle_row ? 1 : $block_rows - 1}]]
}
set names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set number [expr {$scan_first_chain + $chain}]
  lappend names "scan_in\[$number\]" "scan_out\[$number\]"
}
set_io_pin_constraint -pin_names [concat $names $side_ports] -region [channel_region $middle_row]

place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layers

# A grade that keeps an earlier layout's pins names its DEF (pins_def).
if {[info exists pins_def]} {
  flow_copy_pins $pins_def
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Stations stay beside their slice row, the input register at the south end
# of the spine and the output registers at its north end.
proc unit_fence {name units x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach unit $units {
      if {[string match "${unit}.*" $inst_name] || [string match "${unit}/*" $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "fence %-8s %6d cells in %7.2f %7.2f %7.2f %7.2f" $name $count $x0 $y0 $x1 $y1]
}

set fence_x0 [expr {$spine_x0 + $block_halo_x}]
set fence_x1 [expr {$spine_x1 - $block_halo_x}]
set margin   [expr {(1.0 - $station_share) / 2 * $slice_height}]

unit_fence input $input_units $fence_x0 $core_margin $fence_x1 \
  [expr {[lindex $row_y 0] + $end_share * $slice_height}]
for {set row 0} {$row < $block_rows} {incr row} {
  set units {}
  foreach unit $station_units {
    lappend units $unit$row
  }
  set y [lindex $row_y $row]
  unit_fence row$row $units [expr {$fence_x0 + $station_inset}] [expr {$y + $margin}] \
    [expr {$fence_x1 - $station_inset}] [expr {$y + $slice_height - $margin}]
}
unit_fence output $output_units $fence_x0 \
  [expr {[lindex $row_y end] + (1.0 - $end_share) * $slice_height}] $fence_x1 \
  [expr {$die_height - $core_margin}]

join_fences

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file join $flow_root flow scan swap.tcl]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
puts [format "top cells %.1f um2 in rows of %.1f um2 (%.1f %%)" $used $row_area [expr {100.0 * $used / $row_area}]]

flow_write_stage
