# ============================================================================
# slice_insertion.tcl : slice clock insertion from its timing view
# ============================================================================

# Read in a session with one corner; $corner names it.
set stream [open [lindex $block_libs($corner) 0]]
set liberty [read $stream]
close $stream

proc table_values {text} {
  return [split [string map {" " ""} $text] ","]
}

# Slews and delays of the clock tree arcs of the clock pin, rising edge
set clock_pin_start [string first {pin("clk")} $liberty]
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path;" $liberty $clock_pin_start]
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $liberty -> template values
  set tree_delay($kind) [table_values $values]
}
regexp "lu_table_template\\($template\\)\\s*\\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $liberty -> slews
set tree_slews [table_values $slews]

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $xs [expr {$i + 1}]] || $i == $last - 1} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $i]
      set y1 [lindex $ys [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

proc slice_insertion {pin} {
  global tree_slews tree_delay
  set slew [get_property $pin slew_max_rise]
  return [expr {([interpolate $tree_slews $tree_delay(min) $slew]
                 + [interpolate $tree_slews $tree_delay(max) $slew]) / 2.0}]
}
