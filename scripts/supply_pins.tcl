# ============================================================================
# supply_pins.tcl : every supply pin of a placed design on a supply net
# ============================================================================

# Run in openroad with SUPPLY_LEFS (technology LEF first) and SUPPLY_DEF set.
# Prints SUPPLY PASS or SUPPLY FAIL and exits 1 on a failure or a missing
# input.
#
# Seen to fail on a bad input: the placed slice DEF with the connection of
# every cell's VDD pin taken off its VDD special net ("SUPPLY FAIL: 23783
# supply pins on no net, first PHY_EDGE_ROW_0_Left_914/VDD ..."), exit 1.

if {![info exists ::env(SUPPLY_DEF)] || ![file exists $::env(SUPPLY_DEF)]} {
  puts "SUPPLY FAIL: no placed DEF"
  exit 1
}

foreach lef $::env(SUPPLY_LEFS) {
  if {![file exists $lef]} {
    puts "SUPPLY FAIL: no LEF $lef"
    exit 1
  }
  read_lef $lef
}
read_def $::env(SUPPLY_DEF)

set block [ord::get_db_block]
set checked 0
set missing {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {$checked == 0} {
  puts "SUPPLY FAIL: no supply pin found in $::env(SUPPLY_DEF)"
  exit 1
}
if {[llength $missing] > 0} {
  puts "SUPPLY FAIL: [llength $missing] supply pins on no net, first [lrange $missing 0 4]"
  exit 1
}
puts "SUPPLY PASS: $checked supply pins of [llength [$block getInsts]] instances on their nets"
