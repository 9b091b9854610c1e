# ============================================================================
# floorplan.tcl : slice outline, SRAM stacks, taps, grid and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
flow_read_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_to_track {value offset pitch} {
  return [expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

array set twin_of $scan_twins
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regexp {^(.*?)_(ASAP7_75t_.*)$} [$master getName] -> base suffix
  if {[info exists twin_of($base)]} {
    set twin [[ord::get_db] findMaster $twin_of($base)_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Taps: two end caps on every row piece (the west stack splits the rows
# beside it) and a tap every second tap distance on every other row.
set tap_cell  [[ord::get_db] findMaster $tap_master]
set tap_area  [expr {double([$tap_cell getWidth]) * [$tap_cell getHeight] / ($dbu * $dbu)}]
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram_cell getWidth] / double($dbu)}]
set sram_height [expr {[$sram_cell getHeight] / double($dbu)}]
set beside    [expr {(2 * $sram_height + 2 * $macro_halo) / $row_height}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach pass {1 2 3} {
  set core_width  [expr {sqrt($core_area / $core_aspect)}]
  set rows        [expr {$core_width * $core_aspect / $row_height}]
  set taps        [expr {2 * ($rows + $beside) + $rows * $core_width / (4.0 * $tap_distance)}]
  set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_area / $core_width}]

set core_height [snap_up $core_height [expr {2 * $row_height}]]
set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]

# The core grows by whole sites until the east stack, on its own track grid,
# ends less than a site short of the core's east edge.
while {1} {
  set core_x1 [expr {$core_margin + $core_width}]
  set east_x  [snap_to_track [expr {$core_x1 - $sram_width}] $stack_track_offset $stack_track_pitch]
  if {$core_x1 - $east_x - $sram_width < $site_width - 1e-6} {
    break
  }
  set core_width [expr {$core_width + $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# A grade that keeps an earlier outline names it (fixed_die, width and
# height in um), in place of the outline from the synthesized area.
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_file

puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
        $die_width $die_height $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "synthesized cells %.1f um2 (scan twins counted), SRAMs %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------

set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four $sram_master banks, found [llength $banks]"
}

set stack_y [snap_down [expr {($core_y0 + $core_y1) / 2 - $sram_height}] $macro_grid_y]

# The east stack is R0 with its pins facing west, the west stack mirrored.
# The nearest M3 track runs 1 nm outside each stack's pin edge.
set east_x [snap_to_track [expr {$core_x1 - $sram_width}] $stack_track_offset $stack_track_pitch]
set west_edge [snap_to_track [expr {$east_x - $sram_channel}] [expr {$pin_track_offset - 0.001}] \
                 $pin_track_pitch]
set west_x [expr {$west_edge - $sram_width}]
set stacks [list \
  [list $west_x MY [lindex $banks 0] [lindex $banks 1]] \
  [list $east_x R0 [lindex $banks 2] [lindex $banks 3]]]

set halo [expr {round($macro_halo * $dbu)}]
foreach stack $stacks {
  lassign $stack x orient lower upper
  place_macro -macro_name $lower -location [list $x $stack_y] -orientation $orient -exact
  place_macro -macro_name $upper -location [list $x [expr {$stack_y + $sram_height}]] \
    -orientation $orient -exact
  foreach name [list $lower $upper] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "macro %-28s %-2s at %8.3f %8.3f" $name $orient \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal port faces the spine. Each chain's scan pins sit beside the
# quarter of the slice that the chain will cover.
set band_height [expr {($core_y1 - $core_y0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set low  [expr {$core_y0 + $chain * $band_height}]
  set high [expr {$low + $band_height}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region $pin_edge:[format %.3f-%.3f $low $high]
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_ports -region $pin_edge:*
place_pins -hor_layers $pin_layer -ver_layers M5

# A grade that keeps an earlier layout's pins names its DEF (pins_def).
if {[info exists pins_def]} {
  flow_copy_pins $pins_def
}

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
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "utilization %.2f %% (cells, taps and SRAMs over the core)" \
        [expr {100.0 * $used / ($core_width * $core_height)}]]

flow_write_stage
