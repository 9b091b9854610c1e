# ============================================================================
# place.tcl : timing-driven placement of the spine and scan stitching
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
flow_read_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Most rows lie in the channels, so the density is set by the regions, whose
# cells must fit with room for repair.
set density 0.0
foreach region [$block getRegions] {
  set box  [lindex [$region getBoundaries] 0]
  set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  set cell_area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set density [expr {max($density, $cell_area / $area + $place_density_margin)}]
}
set density [expr {min(0.92, max(0.60, $density))}]
puts [format "placement density %.3f" $density]

global_placement -timing_driven -density $density

source [file join $flow_root flow scan stitch.tcl]
source [file join $flow_root flow scan port_registers.tcl]

# Spare cells for metal-only fixes, among the placed cells
if {$spare_cells} {
  source [file join $flow_root flow spares.tcl]
  spare_insert
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own.
buffer_ports
estimate_parasitics -placement
flow_with_free_ports {repair_design -slew_margin $slew_margin {*}$repair_design_options}
join_fences
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing place

flow_report_path "scan port registers to scan_out" -to [get_ports scan_out*]

set last_row [expr {$block_rows - 1}]
flow_report_path "input register to row $last_row down station" \
  -from [flow_unit_registers u_in_port] -to [flow_unit_registers u_dn_station$last_row]
flow_report_path "row 0 up station to output registers" \
  -from [flow_unit_registers u_up_station0] \
  -to [concat [flow_unit_registers u_out_row] [flow_unit_registers u_out_col]]
for {set row 0} {$row < $block_rows} {incr row} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master && [regexp {u_slice(\d+)$} [$inst getName] -> index]
        && $index / 2 == $row} {
      lappend slices [get_cells [$inst getName]]
    }
  }
  flow_report_path "row $row down station to slices" -from [flow_unit_registers u_dn_station$row] -to $slices
  flow_report_path "row $row slices to up station" -from $slices -to [flow_unit_registers u_up_station$row]
}

flow_write_stage
