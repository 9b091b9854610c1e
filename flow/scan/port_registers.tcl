# ============================================================================
# port_registers.tcl : a register on each scan port, beside its pin
# ============================================================================

# Every chain gets a register between its scan_in port and its first stage,
# and one between its last stage and its scan_out port, both beside the west
# pins. The wires across the die to the slices' scan pins on the spine side
# then have a whole cycle, and each scan_out comes straight from a register.
# In shift mode every chain is two cycles longer than its scan flops, and the
# lengths go to scan_chains.rpt for the shift simulation.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set register_cell [[ord::get_db] findMaster $scan_port_register]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Flops in each slice chain, from the report that came with the slice's views
set slice_report [file join $block_view_dir ${block_master}_scan_chains.rpt]
if {![file exists $slice_report]} {
  error "no chain report of the slice at $slice_report"
}
set stream [open $slice_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s*$} $line -> chain flops]} {
    set slice_chain_flops($chain) $flops
  }
}
close $stream

proc port_register {name data_net location} {
  global block dbu register_cell clock_net
  set inst [odb::dbInst_create $block $register_cell $name]
  set q_net [odb::dbNet_create $block ${name}_q]
  [$inst findITerm D] connect $data_net
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm QN] connect $q_net
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $q_net
}

proc pin_y {port} {
  global dbu
  set box [$port getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set chain_total [expr {$block_columns * $block_rows * $block_chains + $scan_chains}]
set rows {}
for {set index 0} {$index < $chain_total} {incr index} {
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set slot     [expr {$index % 4}]

  # Port, register, then every load that the port drove
  set in_net [$in_port getNet]
  set loads  [$in_net getITerms]
  set x [expr {$core_x0 + 0.5 + 2.4 * $slot}]
  set q_net [port_register scan_in_reg_$index $in_net [list $x [pin_y $in_port]]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $q_net
  }

  # Last stage, register, port
  # The chain end keeps its own net, which must not keep the port's name, or a
  # netlist would join it to the port again.
  set chain_net [$out_port getNet]
  $out_port disconnect
  $chain_net rename scan_chain_end_$index
  set x [expr {$core_x0 + 1.7 + 2.4 * $slot}]
  set q_net [port_register scan_out_reg_$index $chain_net [list $x [pin_y $out_port]]]
  $out_port connect $q_net

  if {$index < $scan_first_chain} {
    set flops $slice_chain_flops([expr {$index % $block_chains}])
    set level [format "u_slice%d" [expr {$index / $block_chains}]]
  } else {
    set flops $scan_chain_flops($index)
    set level top
  }
  lappend rows [list $index $level $flops [expr {$flops + 2}]]
}
puts "scan port registers: [expr {2 * $chain_total}] added"

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# Every stage drives its successor from QN, so a chain of odd length returns
# the complement of what was shifted in.
set stream [open [file join $report_dir scan_chains.rpt] w]
puts $stream [format "%-6s %-9s %6s %7s %9s" chain through flops length inverted]
foreach row $rows {
  lassign $row index level flops length
  puts $stream [format "%-6d %-9s %6d %7d %9s" $index $level $flops $length \
                  [expr {$length % 2 ? "yes" : "no"}]]
}
close $stream
