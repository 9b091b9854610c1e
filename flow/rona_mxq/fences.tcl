# ============================================================================
# fences.tcl : free cells join the fence they serve
# ============================================================================

# Synthesis and repair leave cells without a unit name, such as the inverter
# and buffer between an output register and its port. Placed outside the
# fence, such a cell pulls its nets back across the fence's edge. Free cells
# are grouped by the nets between them, and a group that meets the cells of
# one fence alone joins that fence. A group that links two fences, such as
# the repeaters of a bus, stays free. Clock pins, scan inputs and nets that
# reach many cells link nothing. A register outside the fences, such as a
# scan port register at the west pins, stays where it was put and counts as
# a fence of its own, so that the repeaters towards it are not drawn back.
proc fence_root {name} {
  upvar #0 fence_parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

proc join_fences {} {
  global fence_parent
  array unset fence_parent
  set block [ord::get_db_block]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && [$master getType] eq "CORE"
        && ![$master isSequential]} {
      set fence_parent([$inst getName]) [$inst getName]
    }
  }

  set links {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 16} {
      continue
    }
    set members {}
    set groups  {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists fence_parent([$inst getName])]} {
        lappend members [$inst getName]
      } elseif {[$inst getGroup] ne "NULL"} {
        lappend groups [$inst getGroup]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend groups "register [$inst getName]"
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    set first [fence_root [lindex $members 0]]
    foreach member [lrange $members 1 end] {
      set root [fence_root $member]
      if {$root ne $first} {
        set fence_parent($root) $first
      }
    }
    if {[llength $groups] > 0} {
      lappend links [lindex $members 0] $groups
    }
  }

  foreach {member groups} $links {
    lappend touched([fence_root $member]) {*}$groups
  }
  set joined 0
  foreach name [array names fence_parent] {
    set root [fence_root $name]
    if {![info exists touched($root)]} {
      continue
    }
    set anchors [lsort -unique $touched($root)]
    if {[llength $anchors] == 1 && ![string match "register *" [lindex $anchors 0]]} {
      [lindex $anchors 0] addInst [$block findInst $name]
      incr joined
    }
  }
  puts "fences: $joined free cells joined"
}
