# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

# FLOW_LEVEL names the level and FLOW_IN its floorplan or placed DEF. Every
# failed rule is printed, and the session exits with 1 if any failed or if a
# rule could not be judged.

set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "mxq_slice"}]
source [file join [file dirname [info script]] $level setup.tcl]

set failures 0
set checks   0

proc rule {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
                [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

# Edge of the die that a port's pin lies on
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges left
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges right
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges top
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_center_y {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center_x {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Loads of a net, seen through the buffers and inverters that repair adds
proc net_loads {net} {
  set pins  {}
  set ports {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# The register that a scan port's net reaches on its D pin, and that
# register's output net, or two empty strings
proc port_register {net} {
  lassign [net_loads $net] pins ports
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^scan_(in|out)_reg_\d+$} [$inst getName]]} {
      return [list $inst [[$inst findITerm QN] getNet]]
    }
  }
  return [list "" ""]
}

# Follows a chain from its scan_in port through SI and QN to its scan_out
# port, and returns the flops in order, or an error text. At the top the
# port registers at both ends are passed over.
proc trace_chain {index} {
  global block level
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    return [list error "no scan_in\[$index\] or scan_out\[$index\] port"]
  }
  set net [$in_port getNet]
  if {$level eq "rona_mxq"} {
    lassign [port_register $net] register net
    if {$register eq ""} {
      return [list error "no register behind scan_in\[$index\]"]
    }
  }
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      return [list error "open after [llength $flops] flops"]
    }
    lassign [net_loads $net] pins ports
    if {[lsearch -exact $ports $out_port] >= 0} {
      return [list ok $flops]
    }
    if {$level eq "rona_mxq"} {
      lassign [port_register $net] register out_net
      if {$register ne "" && [string match scan_out_reg_* [$register getName]]} {
        lassign [net_loads $out_net] pins ports
        if {[lsearch -exact $ports $out_port] >= 0} {
          return [list ok $flops]
        }
        return [list error "[$register getName] does not reach scan_out\[$index\]"]
      }
    }
    set next {}
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return [list error "[llength $next] scan inputs behind net [$net getName] after [llength $flops] flops"]
    }
    set flop [lindex $next 0]
    lappend flops [$flop getName]
    if {[llength $flops] > 100000} {
      return [list error "loop"]
    }
    set net [[$flop findITerm QN] getNet]
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$flow_in eq "" || ![file exists $flow_in]} {
  puts "FAIL  input                  no DEF at '$flow_in'"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $block_lefs {
  if {![file exists $lef]} {
    puts "FAIL  input                  no abstract at $lef"
    exit 1
  }
  read_lef $lef
}
read_def $flow_in

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set stage [file tail [file dirname [file normalize $flow_in]]]
puts "checking $level at stage $stage: [file normalize $flow_in]"

set cells  {}
set macros {}
set taps   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match WELLTAP* [$master getType]] || [$master isEndCap]} {
    lappend taps $inst
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

if {$level eq "mxq_slice"} {
  rule settings_layers [expr {$max_routing_layer eq "M6" && $supply_pin_layer eq "M6"
                              && $min_routing_layer in {M1 M2}}] \
    "signal $min_routing_layer-$max_routing_layer, supply pins $supply_pin_layer"
  rule settings_outline [expr {abs($core_utilization - 0.56) < 1e-6
                               && $core_aspect >= 1.0 && $core_aspect <= 1.5}] \
    "utilization $core_utilization, aspect $core_aspect"
  rule settings_scan [expr {$scan_chains == 4 && $scan_first_chain == 0}] \
    "$scan_chains chains from $scan_first_chain"
} else {
  rule settings_layers [expr {$max_routing_layer eq "M7" && $supply_pin_layer eq "M9"
                              && $min_routing_layer in {M1 M2}}] \
    "signal $min_routing_layer-$max_routing_layer, supply pins $supply_pin_layer"
  rule settings_channels [expr {$channel_width <= 8.0 && $spine_width >= 40.0}] \
    "channel $channel_width um, spine $spine_width um"
  rule settings_scan [expr {$scan_chains == 4 && $scan_first_chain == 32 && $block_chains == 4}] \
    "$scan_chains chains from $scan_first_chain, $block_chains per slice"
}

# ----------------------------------------------------------------------------
# Placement, keep-outs and pins
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [concat $cells $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set expect_placed [expr {$stage ne "floorplan"}]
rule placed [expr {$expect_placed ? $unplaced == 0 : 1}] \
  "[llength $cells] cells, [llength $macros] macros, $unplaced unplaced"

# No cell in a macro or its halo
set intruders 0
foreach macro $macros {
  set box  [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    rule halo_[$macro getName] 0 "no halo"
    continue
  }
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  foreach inst [concat $cells $taps] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep]} {
      incr intruders
    }
  }
}
rule keepouts [expr {$intruders == 0}] "$intruders cells in a macro or its halo"

# Signal pins stay on the top signal layer or below
set highest [layer_number $max_routing_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach layer [pin_layers $bterm] {
    if {[layer_number $layer] > $highest} {
      lappend high_pins [$bterm getName]
    }
  }
}
rule pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $max_routing_layer [lrange $high_pins 0 4]"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}[pin_layers $bterm]
  }
}
set supply_layers [lsort -unique $supply_layers]
rule supply_pins [expr {$supply_layers eq $supply_pin_layer}] "supply pins on [join $supply_layers ,]"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

if {$level eq "mxq_slice"} {
  set used 0.0
  foreach inst [concat $cells $taps $macros] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set high [expr {$stage eq "floorplan" ? 56.5 : 60.0}]
  rule utilization [expr {$utilization >= 55.5 && $utilization <= $high}] \
    [format "%.2f %% (window 55.5 to %.1f at %s)" $utilization $high $stage]

  set ratio [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
  rule aspect [expr {$ratio >= 1.0 && $ratio <= 1.5}] \
    [format "%.3f x %.3f um, 1:%.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

  # Four banks in two stacks on the east side, pin edges facing each other
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $sram_master} {
      lappend banks $macro
    }
  }
  rule sram_count [expr {[llength $banks] == 4}] "[llength $banks] $sram_master"

  set columns {}
  foreach bank $banks {
    dict lappend columns [[$bank getBBox] xMin] $bank
  }
  set stack_text {}
  set stacks_ok [expr {[dict size $columns] == 2}]
  set lefts [lsort -integer [dict keys $columns]]
  foreach x $lefts {
    set stack [dict get $columns $x]
    set orients [lsort -unique [lmap bank $stack {$bank getOrient}]]
    set ys [lsort -integer [lmap bank $stack {[$bank getBBox] yMin}]]
    set height [[[lindex $stack 0] getMaster] getHeight]
    lappend stack_text "[format %.3f [microns $x]]:[join $orients ,]"
    if {[llength $stack] != 2 || [llength $orients] != 1
        || [lindex $ys 1] - [lindex $ys 0] != $height} {
      set stacks_ok 0
    }
  }
  rule sram_stacks $stacks_ok "stacks at [join $stack_text { }]"

  if {$stacks_ok} {
    set west [dict get $columns [lindex $lefts 0]]
    set east [dict get $columns [lindex $lefts 1]]
    set west_box [[lindex $west 0] getBBox]
    set east_box [[lindex $east 0] getBBox]
    rule sram_orientation [expr {[[lindex $west 0] getOrient] eq "MY" && [[lindex $east 0] getOrient] eq "R0"}] \
      "west stack [[lindex $west 0] getOrient], east stack [[lindex $east 0] getOrient]"
    set sliver [microns [expr {[$core xMax] - [$east_box xMax]}]]
    rule sram_east_edge [expr {$sliver >= 0 && $sliver < $site_width}] \
      [format "east stack ends at %.3f, core at %.3f" [microns [$east_box xMax]] [microns [$core xMax]]]
    set halo [[lindex $west 0] getHalo]
    set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    set rows_left [expr {$channel - [microns [$halo xMax]] - [microns [$halo xMin]]}]
    rule sram_channel [expr {$rows_left >= 14.0}] \
      [format "%.3f um between the stacks, %.3f um of rows" $channel $rows_left]
    rule sram_far_side [expr {[$west_box xMin] > ([$die xMin] + [$die xMax]) / 2}] \
      [format "stacks east of %.3f um" [microns [$west_box xMin]]]
  }

  # Every signal port on the spine-facing (west) edge
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[pin_edge $bterm] ne "left"} {
      lappend stray "[$bterm getName]:[pin_edge $bterm]"
    }
  }
  rule pin_side [expr {[llength $stray] == 0}] "[llength $stray] ports off the west edge [lrange $stray 0 4]"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$level eq "rona_mxq"} {
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $block_master && [regexp {u_slice(\d+)$} [$macro getName] -> index]} {
      dict set slices $index $macro
    }
  }
  rule slice_count [expr {[dict size $slices] == 8}] "[dict size $slices] $block_master"

  # Columns, rows and orientations
  set misplaced {}
  set west_edge {}
  set east_edge {}
  set row_boxes {}
  dict for {index slice} $slices {
    set box [$slice getBBox]
    set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$slice getOrient] ne $want} {
      lappend misplaced "u_slice$index:[$slice getOrient]"
    }
    if {$index % 2 == 0} {
      lappend west_edge [$box xMax]
    } else {
      lappend east_edge [$box xMin]
    }
    dict lappend row_boxes [expr {$index / 2}] $box
  }
  set row_order_ok 1
  set last_top [$die yMin]
  set gaps {}
  foreach row [lsort -integer [dict keys $row_boxes]] {
    set boxes [dict get $row_boxes $row]
    set bottom [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
    set top    [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
    if {$bottom < $last_top || [llength [lsort -unique [lmap box $boxes {$box yMin}]]] != 1} {
      set row_order_ok 0
    }
    lappend gaps [microns [expr {$bottom - $last_top}]]
    set last_top $top
  }
  lappend gaps [microns [expr {[$die yMax] - $last_top}]]
  rule slice_orientation [expr {[llength $misplaced] == 0}] "west column MY, east column R0 [join $misplaced { }]"
  rule slice_rows $row_order_ok "rows in order from the south, level within a row"

  set west_x [lindex [lsort -integer -unique $west_edge] end]
  set east_x [lindex [lsort -integer -unique $east_edge] 0]
  set spine [microns [expr {$east_x - $west_x}]]
  rule spine [expr {abs($spine - $spine_width) <= 2.0}] [format "%.3f um (plan %.1f)" $spine $spine_width]

  set edge_west [microns [expr {[lindex [lsort -integer [lmap index [dict keys $slices] {[[dict get $slices $index] getBBox] xMin}]] 0] - [$die xMin]}]]
  set edge_east [microns [expr {[$die xMax] - [lindex [lsort -integer [lmap index [dict keys $slices] {[[dict get $slices $index] getBBox] xMax}]] end]}]]
  lappend gaps $edge_west $edge_east
  set widest [tcl::mathfunc::max {*}$gaps]
  rule channels [expr {$widest <= 8.0}] [format "channels and edges %s um, widest %.3f" \
    [join [lmap gap $gaps {format %.2f $gap}] { }] $widest]

  # Standard cells only in the spine and the channels
  set stray 0
  foreach inst [concat $cells $taps] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $west_x && [$box xMax] <= $east_x} {
      continue
    }
    set in_channel 0
    set bounds [list [$die yMin]]
    foreach row [lsort -integer [dict keys $row_boxes]] {
      set boxes [dict get $row_boxes $row]
      lappend bounds [[lindex $boxes 0] yMin] [[lindex $boxes 0] yMax]
    }
    lappend bounds [$die yMax]
    foreach {low high} $bounds {
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        set in_channel 1
      }
    }
    if {!$in_channel} {
      incr stray
    }
  }
  rule spine_placement [expr {$stray == 0}] "$stray cells outside the spine and the channels"

  # Station, input and output fences, each holding its own cells
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members 0
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        if {[$inst isPlaced] && ![inside [$inst getBBox] $box]} {
          incr outside
        }
      }
    }
    lappend fences [$region getName]
    rule fence_[$region getName] [expr {$members > 0 && $outside == 0}] \
      "$members cells, $outside outside [box_text $box]"
  }
  set wanted {input output}
  for {set row 0} {$row < $block_rows} {incr row} {
    lappend wanted row$row
  }
  set missing {}
  foreach name $wanted {
    if {$name ni $fences} {
      lappend missing $name
    }
  }
  rule fences [expr {[llength $missing] == 0}] "[llength $fences] fences [join $missing { }]"

  # Pins: inputs south, outputs north, the rest west with the clock in the
  # middle channel
  set problems {}
  set south_x {}
  set north_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[string match in_* $name]} {
      set want bottom
      lappend south_x [pin_center_x $bterm]
    } elseif {[string match out_* $name]} {
      set want top
      lappend north_x [pin_center_x $bterm]
    } else {
      set want left
    }
    if {$edge ne $want} {
      lappend problems "$name:$edge"
    }
  }
  rule pin_side [expr {[llength $problems] == 0}] "[llength $problems] ports off their edge [lrange $problems 0 4]"

  foreach {name xs} [list south $south_x north $north_x] {
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    rule pin_span_$name [expr {$low >= [microns $west_x] && $high <= [microns $east_x]}] \
      [format "%.2f to %.2f um, within the spine from %.2f to %.2f" $low $high [microns $west_x] [microns $east_x]]
  }

  set clock_y [pin_center_y [$block findBTerm clk]]
  set middle [expr {$block_rows / 2}]
  set channel_low  [microns [[lindex [dict get $row_boxes [expr {$middle - 1}]] 0] yMax]]
  set channel_high [microns [[lindex [dict get $row_boxes $middle] 0] yMin]]
  rule clock_pin [expr {$clock_y >= $channel_low && $clock_y <= $channel_high}] \
    [format "clk at %.3f um, middle channel %.3f to %.3f" $clock_y $channel_low $channel_high]

  # Chains through the slices reach each slice's own scan ports
  set wrong {}
  dict for {index slice} $slices {
    for {set chain 0} {$chain < $block_chains} {incr chain} {
      set number [expr {$index * $block_chains + $chain}]
      set in_pin  [$slice findITerm "scan_in\[$chain\]"]
      set out_pin [$slice findITerm "scan_out\[$chain\]"]
      set net [[$block findBTerm "scan_in\[$number\]"] getNet]
      if {$stage ne "floorplan"} {
        lassign [port_register $net] register net
      }
      if {$net eq ""} {
        lappend wrong "scan_in\[$number\]"
      } else {
        lassign [net_loads $net] pins ports
        if {[lsearch -exact $pins $in_pin] < 0} {
          lappend wrong "scan_in\[$number\]"
        }
      }
      set net [$out_pin getNet]
      if {$stage ne "floorplan"} {
        lassign [port_register $net] register net
      }
      if {$net eq ""} {
        lappend wrong "scan_out\[$number\]"
      } else {
        lassign [net_loads $net] pins ports
        if {[lsearch -exact $ports [$block findBTerm "scan_out\[$number\]"]] < 0} {
          lappend wrong "scan_out\[$number\]"
        }
      }
    }
  }
  rule slice_chains [expr {[llength $wrong] == 0}] "[llength $wrong] slice scan ports not joined [lrange $wrong 0 3]"
}

# ----------------------------------------------------------------------------
# Scan chains of the level's own flops
# ----------------------------------------------------------------------------

# Spare flops stay off the chains until a metal fix stitches them in.
set plain {}
set port_registers {}
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^scan_(in|out)_reg_\d+$} [$inst getName]]} {
    lappend port_registers $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
rule scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain storage cells [lrange $plain 0 2], $spare_flops spare flops off the chains"

# The top's scan port registers sit beside the west pins
set port_register_reach 15.0
if {$level eq "rona_mxq" && $stage ne "floorplan"} {
  set chain_total [expr {$block_columns * $block_rows * $block_chains + $scan_chains}]
  set far {}
  foreach inst $port_registers {
    regexp {^scan_(in|out)_reg_(\d+)$} [$inst getName] -> side index
    set pin_y [pin_center_y [$block findBTerm "scan_${side}\[$index\]"]]
    lassign [$inst getLocation] x y
    if {[microns $x] > $port_register_reach || abs([microns $y] - $pin_y) > $port_register_reach} {
      lappend far [$inst getName]
    }
  }
  rule port_registers [expr {[llength $port_registers] == 2 * $chain_total && [llength $far] == 0}] \
    "[llength $port_registers] of [expr {2 * $chain_total}], [llength $far] over $port_register_reach um from their pins [lrange $far 0 2]"
}

if {$stage ne "floorplan"} {
  set covered 0
  set lengths {}
  set chain_errors {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {$scan_first_chain + $chain}]
    lassign [trace_chain $index] status result
    if {$status eq "ok"} {
      lappend lengths [llength $result]
      incr covered [llength $result]
    } else {
      lappend chain_errors "$index: $result"
    }
  }
  rule scan_chains [expr {[llength $chain_errors] == 0 && $covered == $scan_flops}] \
    "$scan_chains chains of [join $lengths { }] flops, $covered of $scan_flops covered [join $chain_errors {; }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$checks rules, $failures failed"
if {$failures > 0} {
  exit 1
}
