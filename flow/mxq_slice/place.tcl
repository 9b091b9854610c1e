# ============================================================================
# place.tcl : timing-driven slice placement and scan stitching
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

# The target density follows the cells' share of the rows that remain beside
# the SRAMs and their halos.
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set density [expr {min(0.92, $cell_area / $row_area + $place_density_margin)}]
puts [format "rows %.1f um2, cells %.1f um2, placement density %.3f" $row_area $cell_area $density]

global_placement -timing_driven -density $density

source [file join $flow_root flow scan stitch.tcl]

# Spare cells for metal-only fixes, among the placed cells
if {$spare_cells} {
  source [file join $flow_root flow spares.tcl]
  spare_insert
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The functional constraints hold the scan ports by case analysis, and a port
# under case analysis gets no buffer. The flow frees them and times scan_in
# like the other inputs, so that every switching port is buffered and the
# shift paths get hold repair.
unset_case_analysis [get_ports {scan_en scan_in}]
set_input_delay {*}[flow_scan_in_clock] -max 400 [get_ports scan_in]
set_input_delay {*}[flow_scan_in_clock] -min 0   [get_ports scan_in]
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing place

set sram_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
}
set data_inputs  {}
set data_outputs {}
foreach port [all_inputs] {
  if {![string match scan* [get_full_name $port]] && [get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match scan* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
flow_report_path "SRAM read to lane input register" -through $sram_outputs
flow_report_path "ports to slice input register" -from $data_inputs
flow_report_path "slice output register to ports" -to $data_outputs

flow_write_stage
