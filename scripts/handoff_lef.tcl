# ============================================================================
# handoff_lef.tcl : supply pins on the top grid layers of an abstract
# ============================================================================

# Seen to fail on a bad input: with LEF_IN naming the slice's abstract the
# session stops with "LEF FAIL: the abstract describes mxq_slice, not
# rona_mxq" and exits 1.

# The abstract writer gives the supply pins only on the layer of the
# block's supply terminals and obstructs every layer up to M9. The routed
# database's straps on the grid layers become the VDD and VSS pins, and
# those layers lose their obstruction, so that the level above can reach
# the grid anywhere along a strap.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc stop {text} {
  puts "LEF FAIL: $text"
  exit 1
}

set database      [setting LEF_DB]
set abstract      [setting LEF_IN]
set result        [setting LEF_OUT]
set design        [setting LEF_DESIGN]
set supply_layers [setting LEF_SUPPLY_LAYERS]
set supply_nets   {VDD VSS}

# ============================================================================
# Straps
# ============================================================================

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  stop "$database holds [$block getName], not $design"
}
set units [$block getDefUnits]

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name in $database"
  }
  foreach layer $supply_layers {
    set straps($name,$layer) {}
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        continue
      }
      lappend straps($name,$layer) \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  foreach layer $supply_layers {
    if {[llength $straps($name,$layer)] == 0} {
      stop "$name has no strap on $layer"
    }
  }
}

# ============================================================================
# Abstract
# ============================================================================

set stream [open $abstract]
set lines [split [read $stream] \n]
close $stream

if {![regexp -line {^MACRO (\S+)$} [join $lines \n] -> macro] || $macro ne $design} {
  stop "the abstract describes [expr {[info exists macro] ? $macro : "nothing"}], not $design"
}

proc supply_pin {name} {
  global straps supply_layers
  set text [list "  PIN $name" "    DIRECTION INOUT ;" \
              "    USE [expr {$name eq "VSS" ? "GROUND" : "POWER"}] ;" "    PORT"]
  foreach layer $supply_layers {
    lappend text "      LAYER $layer ;"
    foreach box [lsort -real -index 1 [lsort -real -index 0 $straps($name,$layer)]] {
      lappend text "        RECT  [join $box { }] ;"
    }
  }
  lappend text "    END" "  END $name"
  return $text
}

# Supply pins are replaced whole, and the obstruction of a grid layer is
# dropped with its rectangles.
set output  {}
set skip_to ""
set in_obs  0
set dropped 0
set found   {}
foreach line $lines {
  if {$skip_to ne ""} {
    if {$line eq $skip_to} {
      set skip_to ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin] && $pin in $supply_nets} {
    lappend found $pin
    lappend output {*}[supply_pin $pin]
    set skip_to "  END $pin"
    continue
  }
  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "  END"} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    set dropping [expr {$layer in $supply_layers}]
    incr dropped $dropping
    if {$dropping} {
      continue
    }
  } elseif {$in_obs && [info exists dropping] && $dropping} {
    continue
  }
  lappend output $line
}

if {[lsort $found] ne [lsort $supply_nets]} {
  stop "the abstract has supply pins '$found', not '$supply_nets'"
}
if {$dropped != [llength $supply_layers]} {
  stop "the abstract obstructs $dropped of the layers $supply_layers"
}

# The writer's own header line stays first.
set output [linsert $output 1 "# VDD and VSS on [join $supply_layers { and }] from the routed grid (scripts/handoff_lef.tcl)"]
set stream [open $result w]
puts -nonewline $stream [join $output \n]
close $stream

set counts {}
foreach name $supply_nets {
  foreach layer $supply_layers {
    lappend counts "$name $layer [llength $straps($name,$layer)]"
  }
}
puts "LEF DONE $design: [join $counts {, }] straps; obstruction dropped on $supply_layers"
