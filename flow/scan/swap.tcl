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

global_connect

puts "scan swap: $swapped flops replaced, [llength $unscanned] storage cells without a scan twin"
foreach item $unscanned {
  puts "  not scanned: $item"
}
