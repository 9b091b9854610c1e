# ============================================================================
# swap.tcl : plain flops become scan flops, by database edit
# ============================================================================

# A flop is replaced under its own name and keeps its nets and fence. SI stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
array set twin_of $scan_twins

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || $enable_port eq ""} {
  error "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL" || $enable_net eq ""} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped   0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*?)_(ASAP7_75t_.*)$} $master_name -> base suffix]} {
    continue
  }
  if {![info exists twin_of($base)]} {
    if {[regexp {^(DFF|DHL|DLL)} $base]} {
      lappend unscanned "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }

  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin_of($base)_$suffix] $name]
  if {$group ne "NULL" && $group ne ""} {
    $group addInst $scan
  }
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# Clock gates that synthesis inferred come with their test enable tied low.
# Shift must clock every flop behind them, so it joins scan_en, and a tie
# cell left without loads goes.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq $enable_net} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr gates_joined
  if {$test_net ne "NULL" && $test_net ne ""} {
    set loads 0
    foreach iterm [$test_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$test_net getBTerms]] == 0} {
      foreach iterm [$test_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $test_net
    }
  }
}

global_connect

puts "scan swap: $swapped flops replaced, [llength $unscanned] storage cells without a scan twin"
puts "scan swap: $gates_joined clock gates' test enables joined to scan_en"
foreach item $unscanned {
  puts "  not scanned: $item"
}
