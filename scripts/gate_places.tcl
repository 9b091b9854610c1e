# ============================================================================
# gate_places.tcl : inferred clock gates beside their registers
# ============================================================================

# Run in the router on a finished database (GATE_DB). GATE_OUT gets a row
# for each inferred gate (clockgate*): its registers, the distance from the
# gate to their centre and the bank's radius, in um. A database without
# inferred gates, or a gate without registers, fails: seen on 2.1's slice,
# which stops with "gate places: no inferred clock gate in ...".

read_db $::env(GATE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set stream [open $::env(GATE_OUT) w]
puts $stream "gate,registers,gate_to_centre_um,radius_um"
set gates 0
foreach inst [$block getInsts] {
  if {![string match clockgate* [$inst getName]]} {
    continue
  }

  # Registers behind the gate, through the tree's buffers
  set registers {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isSequential]} {
        lappend registers $load
      }
    }
  }
  if {[llength $registers] == 0} {
    error "gate places: no register behind [$inst getName]"
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]
  set radius 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set radius [expr {max($radius, hypot($x - $centre_x, $y - $centre_y))}]
  }
  lassign [$inst getLocation] x y
  puts $stream [format "%s,%d,%.2f,%.2f" [$inst getName] [llength $registers] \
                  [expr {hypot($x - $centre_x, $y - $centre_y) / $units}] [expr {$radius / $units}]]
  incr gates
}
close $stream
if {$gates == 0} {
  error "gate places: no inferred clock gate in $::env(GATE_DB)"
}
puts "gate places: $gates gates in $::env(GATE_OUT)"
