# ============================================================================
# mxq_slice_1200sp.tcl : register clone into a spare flop, metal only
# ============================================================================

source [file join [file dirname [info script]] .. flow mxq_slice setup.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The spare flop is the nearest unused one to the register unless named
set drill_register  {u_rd_seq.cfg_seed\[24\]$_DFFE_PP_}
set drill_spare     {}
set drill_min_loads 4

set drill_start [file normalize [flow_env DRILL_START [file join $flow_build mxq_slice finish mxq_slice.odb]]]
set drill_dir   [file normalize [flow_env DRILL_DIR [file join $flow_build drill]]]
set drill_step  [flow_env DRILL_STEP edit]

set edit_dir     [file join $drill_dir edit]
set route_dir    [file join $drill_dir route]
set finish_dir   [file join $drill_dir finish]
set view_dir     [file join $drill_dir views]
set patched_def  [file join $edit_dir mxq_slice.def]
set changed_list [file join $edit_dir changed_nets.txt]
set routed_def   [file join $route_dir mxq_slice.def]
set spliced_def  [file join $route_dir mxq_slice_spliced.def]
set chain_report [file join $edit_dir scan_chains.rpt]
set python       [flow_env PYTHON_EXE python3]
set def_nets     [file join $flow_root drill def_nets.py]

set flow_out   [file join $finish_dir mxq_slice.odb]
set report_dir $finish_dir
set ::env(FLOW_OUT) $flow_out

# Loads of a net through buffers and inverters
proc drill_loads_through {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[drill_loads_through [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc drill_read_def {def} {
  global tech_lef cell_lefs sram_lef flow_root
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  uplevel #0 [list source [file join $flow_root flow common views.tcl]]
  read_def $def
}

# ============================================================================
# Scratch routing of the changed nets
# ============================================================================

# The router rips up and moves neighbouring wires, clock trunks included,
# whatever their wire type. Every other net is therefore made special, with
# its shapes as special wires, which the router keeps as they are. This
# session starts from the DEF, because the method is known to crash the
# router in a session read from the database.
if {$drill_step eq "route"} {
  drill_read_def $patched_def
  set block [ord::get_db_block]
  set changed [dict create]
  set stream [open $changed_list]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set changed $name 1
  }
  close $stream

  set held 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "drill route: $held nets held as special wires, [dict size $changed] nets to route"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $route_dir route_drc.rpt] -verbose 0

  if {[file size [file join $route_dir route_drc.rpt]] > 0} {
    error "drill route: the router left violations in [file join $route_dir route_drc.rpt]"
  }
  set unrouted {}
  foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "drill route: nets left without wires: $unrouted"
  }
  write_def $routed_def
  exit
}

# ============================================================================
# Drilled slice from the spliced DEF
# ============================================================================

if {$drill_step eq "finish"} {
  drill_read_def $spliced_def
  uplevel #0 [list source [file join $flow_root flow common rc.tcl]]
  set ::clock_tree_built 1
  flow_read_constraints

  # Extraction drops the router's patches, so the layout is written first.
  file mkdir $finish_dir
  write_db $flow_out
  write_def [file rootname $flow_out].def
  write_verilog [file rootname $flow_out].v
  flow_write_gds {}

  flow_extract
  flow_report_timing drill

  # --------------------------------------------------------------------------
  # New hops
  # --------------------------------------------------------------------------

  set block    [ord::get_db_block]
  set original [$block findInst $drill_register]
  set stream [open [file join $edit_dir spare.txt]]
  set drill_spare [string trim [read $stream]]
  close $stream
  set clone    [$block findInst $drill_spare]
  set next ""
  foreach iterm [drill_loads_through [[$clone findITerm QN] getNet]] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "drill: the clone drives no scan input"
  }
  set hops [list \
    "original to clone, scan"  [list -from [get_pins [$original getName]/CLK] -to [get_pins $drill_spare/SI]] \
    "clone to next stage, scan" [list -from [get_pins $drill_spare/CLK] -to [get_pins [$next getName]/SI]] \
    "D net to clone"            [list -to [get_pins $drill_spare/D]] \
    "D net to original"         [list -to [get_pins [$original getName]/D]] \
    "from the clone"            [list -from [get_pins $drill_spare/CLK]] \
    "from the original"         [list -from [get_pins [$original getName]/CLK]]]
  set report [file join $finish_dir hops.rpt]
  set stream [open $report w]
  puts $stream [format "%-28s %-6s %-6s %10s" hop check corner slack_ps]
  close $stream
  foreach {title options} $hops {
    foreach {check delay corner} {hold min fast setup max slow} {
      set paths [find_timing_paths -path_delay $delay -corner $corner {*}$options]
      if {[llength $paths] == 0} {
        error "drill: no $check path for '$title'"
      }
      set slack [get_property [lindex $paths 0] slack]
      set stream [open $report a]
      puts $stream [format "%-28s %-6s %-6s %10.2f" $title $check $corner $slack]
      close $stream
      puts [format "drill hop %-28s %-5s %-4s slack %8.2f ps" $title $check $corner $slack]
      report_checks -path_delay $delay -corner $corner {*}$options -fields {slew cap fanout} \
        >> [file join $finish_dir hops_paths.rpt]
    }
  }
  exit
}

# ============================================================================
# Edit of the routed slice
# ============================================================================

if {$drill_step ne "edit"} {
  error "DRILL_STEP must be edit, route or finish, not '$drill_step'"
}
set ::env(FLOW_IN) $drill_start
set flow_in $drill_start
set ::clock_tree_built 1
flow_read_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file delete -force $edit_dir $route_dir $finish_dir $view_dir [file join $drill_dir held_wiring.rpt] \
  {*}[glob -nocomplain -directory $drill_dir route.log finish.log views_*.log]
file mkdir $edit_dir $route_dir $finish_dir

# ----------------------------------------------------------------------------
# Register and spare
# ----------------------------------------------------------------------------

set original [$block findInst $drill_register]
if {$original eq "NULL"} {
  error "drill: register $drill_register not found"
}
if {$drill_spare eq ""} {
  lassign [$original getLocation] original_x original_y
  set nearest 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_sdfh_\d+$} [$inst getName]] || [[$inst findITerm QN] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $original_x) + abs($y - $original_y)}]
    if {$drill_spare eq "" || $distance < $nearest} {
      set drill_spare [$inst getName]
      set nearest $distance
    }
  }
}
set clone [$block findInst $drill_spare]
if {$clone eq "NULL"} {
  error "drill: no spare flop $drill_spare"
}
set stream [open [file join $edit_dir spare.txt] w]
puts $stream $drill_spare
close $stream
set drill_clone_net ${drill_spare}_qn
foreach inst [list $original $clone] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
    error "drill: [$inst getName] is no SDFHx1"
  }
}
set tie_net [[$clone findITerm D] getNet]
foreach pin {D SE SI} {
  if {[[$clone findITerm $pin] getNet] ne $tie_net || ![string match spare_c*_tie_lo [$tie_net getName]]} {
    error "drill: spare $drill_spare is not on its tie net at $pin"
  }
}
if {[[$clone findITerm QN] getNet] ne "NULL"} {
  error "drill: spare $drill_spare already drives a net"
}

# Loads of QN that only lead to scan inputs feed the next stage, the rest
# are functional.
set output_net [[$original findITerm QN] getNet]
set scan_feed  {}
set functional {}
foreach iterm [$output_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  set output [$inst findITerm Y]
  set scan_only [expr {$pin eq "SI"}]
  if {!$scan_only && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
    set scan_only 1
    foreach load [drill_loads_through [$output getNet]] {
      if {[[$load getMTerm] getName] ne "SI"} {
        set scan_only 0
      }
    }
  }
  if {$scan_only} {
    lappend scan_feed $iterm
  } else {
    lappend functional $iterm
  }
}
if {[llength $scan_feed] != 1} {
  error "drill: $drill_register feeds [llength $scan_feed] scan paths, not one"
}
if {[llength $functional] < $drill_min_loads} {
  error "drill: $drill_register has [llength $functional] functional loads, fewer than $drill_min_loads"
}

lassign [$original getLocation] original_x original_y
lassign [$clone getLocation] clone_x clone_y
set original_clock [[$original findITerm CLK] getNet]
set spare_clock    [[$clone findITerm CLK] getNet]
puts [format "drill: %s at (%.3f, %.3f) um, %d functional loads, clock %s" $drill_register \
        [expr {$original_x / double($dbu)}] [expr {$original_y / double($dbu)}] [llength $functional] \
        [$original_clock getName]]
puts [format "drill: %s at (%.3f, %.3f) um, %.2f um away, clock %s" $drill_spare \
        [expr {$clone_x / double($dbu)}] [expr {$clone_y / double($dbu)}] \
        [expr {(abs($clone_x - $original_x) + abs($clone_y - $original_y)) / double($dbu)}] [$spare_clock getName]]

# ----------------------------------------------------------------------------
# Chains before
# ----------------------------------------------------------------------------

proc drill_walk_chains {} {
  global block scan_chains
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {1} {
      set next {}
      foreach iterm [drill_loads_through $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1 || [llength $order] > 100000} {
        error "drill: scan chain $chain forks or does not end after [llength $order] flops"
      }
      lappend order [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $order
  }
  return $chains
}

set chains_before [drill_walk_chains]
set drill_chain -1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position [lsearch -exact [lindex $chains_before $chain] $original]
  if {$position >= 0} {
    set drill_chain $chain
    set successor [lindex [lindex $chains_before $chain] [expr {$position + 1}]]
    puts "drill: $drill_register is flop [expr {$position + 1}] of [llength [lindex $chains_before $chain]]\
          in chain $chain, before [expr {$successor eq "" ? "the chain's end" : [$successor getName]}]"
  }
}
if {$drill_chain < 0} {
  error "drill: $drill_register is in no scan chain"
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Half of the functional loads, those nearest the spare, move to the clone.
set ranked {}
foreach iterm $functional {
  lassign [[$iterm getInst] getLocation] x y
  lappend ranked [list [expr {abs($x - $clone_x) + abs($y - $clone_y)}] $iterm]
}
set moved {}
foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {[llength $functional] / 2 - 1}]] {
  lappend moved [lindex $item 1]
}

set changed [dict create]
foreach net [list $tie_net $spare_clock $original_clock $output_net \
               [[$original findITerm D] getNet] [[$original findITerm SE] getNet]] {
  dict set changed [$net getName] $net
}
set clone_net [odb::dbNet_create $block $drill_clone_net]
$clone_net setSigType SIGNAL
dict set changed $drill_clone_net $clone_net
if {$spare_clock eq $original_clock} {
  puts "drill: the spare already hangs on the register's leaf"
}

# The tie net is dont_touch from the spares' insertion, and stays so after.
$tie_net setDoNotTouch 0
foreach {pin net} [list D [[$original findITerm D] getNet] CLK $original_clock \
                     SE [[$original findITerm SE] getNet] SI $output_net] {
  set iterm [$clone findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
[$clone findITerm QN] connect $clone_net
foreach iterm [concat $moved $scan_feed] {
  $iterm disconnect
  $iterm connect $clone_net
}
$tie_net setDoNotTouch 1
foreach iterm $moved {
  puts "drill: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to the clone"
}
puts "drill: scan feed [[[lindex $scan_feed 0] getInst] getName]/[[[lindex $scan_feed 0] getMTerm] getName]\
      moved to the clone"

# ----------------------------------------------------------------------------
# Chains after
# ----------------------------------------------------------------------------

set chains_after [drill_walk_chains]
set stream [open $chain_report w]
puts $stream [format "%-6s %6s" chain flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set before [llength [lindex $chains_before $chain]]
  set after  [llength [lindex $chains_after $chain]]
  set grown  [expr {$chain == $drill_chain ? 1 : 0}]
  if {$after != $before + $grown} {
    error "drill: chain $chain has $after flops after the edit, $before before"
  }
  puts $stream [format "%-6d %6d" $chain $after]
  puts "drill: scan chain $chain, $before flops before, $after after"
}
close $stream
set position [lsearch -exact [lindex $chains_after $drill_chain] $clone]
if {[lindex [lindex $chains_after $drill_chain] [expr {$position - 1}]] ne $original} {
  error "drill: the clone does not follow $drill_register in chain $drill_chain"
}

# ----------------------------------------------------------------------------
# Patched DEF and the nets to route
# ----------------------------------------------------------------------------

set stream [open $changed_list w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $name
  puts "drill: net $name to route, [llength [$net getITerms]] pins"
}
close $stream
write_def $patched_def

# ----------------------------------------------------------------------------
# Routing, splice and the drilled slice
# ----------------------------------------------------------------------------

foreach step {route finish} {
  set ::env(DRILL_STEP) $step
  exec [info nameofexecutable] -no_init -threads [flow_env THREADS 4] -exit [info script] \
    > [file join $drill_dir $step.log] 2>@1
  if {$step eq "route"} {
    exec $python $def_nets splice --def $patched_def --routed $routed_def --nets $changed_list \
      --out $spliced_def >@ stdout 2>@ stderr
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $view_dir
file copy -force $chain_report [file join $view_dir mxq_slice_scan_chains.rpt]
foreach corner {slow typical fast} {
  set ::env(FLOW_CORNERS) $corner
  set ::env(FLOW_IN)      $flow_out
  set ::env(FLOW_OUT)     $view_dir
  set ::env(FLOW_LEVEL)   $design_name
  exec [info nameofexecutable] -no_init -threads [flow_env THREADS 4] -exit \
    [file join $flow_root flow common block_views.tcl] \
    > [file join $drill_dir views_$corner.log] 2>@1
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

exec $python $def_nets compare --start [file rootname $drill_start].def --drilled [file rootname $flow_out].def \
  --nets $changed_list --out [file join $drill_dir held_wiring.rpt] >@ stdout 2>@ stderr
