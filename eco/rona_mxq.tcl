# ============================================================================
# rona_mxq.tcl : released top with the slice after the ECO
# ============================================================================

# The top keeps its netlist, placement, clock tree, pins and routing. Its
# released finish stage runs again on its routed database with the new slice
# views, which re-times it and merges the new slice into its GDS.
source [file join [file dirname [info script]] .. flow rona_mxq finish.tcl]

# ----------------------------------------------------------------------------
# Layout of the top
# ----------------------------------------------------------------------------

# The top's DEF and netlist must come out as the released ones, byte for
# byte; only the GDS, the timing and the reports may change.
set released_build [flow_env FLOW_RELEASED_BUILD [file join $flow_root build]]
foreach extension {def v} {
  set released [file join $released_build rona_mxq finish rona_mxq.$extension]
  set written  [file rootname $flow_out].$extension
  foreach file [list $released $written] {
    if {![file exists $file]} {
      error "top layout: $file not found"
    }
  }
  set stream [open $released rb]
  set before [read $stream]
  close $stream
  set stream [open $written rb]
  set after [read $stream]
  close $stream
  if {$before ne $after} {
    error "top layout: $written differs from the released $released"
  }
  puts "top layout: $written equals the released file"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each top chain runs through one slice chain and two port registers, so its
# length follows from the new slice report.
set slice_report [file join $flow_build mxq_slice place scan_chains.rpt]
set released_report [file join $released_build rona_mxq place scan_chains.rpt]
set top_report [file join $flow_build rona_mxq place scan_chains.rpt]

set stream [open $slice_report]
gets $stream
while {[gets $stream line] >= 0} {
  lassign $line chain flops
  set slice_flops($chain) $flops
}
close $stream

set stream [open $released_report]
set header [gets $stream]
set rows {}
while {[gets $stream line] >= 0} {
  lassign $line index level flops length
  if {[regexp {^u_slice[0-9]+$} $level]} {
    set flops $slice_flops([expr {$index % [array size slice_flops]}])
    set length [expr {$flops + 2}]
  }
  lappend rows [list $index $level $flops $length]
}
close $stream

file mkdir [file dirname $top_report]
set stream [open $top_report w]
puts $stream $header
foreach row $rows {
  lassign $row index level flops length
  puts $stream [format "%-6d %-9s %6d %7d %9s" $index $level $flops $length \
                  [expr {$length % 2 ? "yes" : "no"}]]
}
close $stream
puts "scan chains of the top written to $top_report"
