# ============================================================================
# stage.tcl : reading, saving and reporting a flow stage
# ============================================================================

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_build [file normalize [flow_env FLOW_BUILD [file join $flow_root build]]]
set flow_in    [flow_env FLOW_IN ""]
set flow_out   [flow_env FLOW_OUT ""]
set report_dir [file dirname [file normalize [expr {$flow_out eq "" ? "." : $flow_out}]]]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

# A stage starts from the netlist (floorplan) or from the previous database.
proc flow_read_design {} {
  global flow_in tech_lef cell_lefs sram_lef block_lefs design_name
  global dont_use_cells flow_root

  if {$flow_in eq "" || ![file exists $flow_in]} {
    error "FLOW_IN does not name a netlist or database: '$flow_in'"
  }
  if {[file extension $flow_in] eq ".odb"} {
    uplevel #0 [list source [file join $flow_root flow common views.tcl]]
    read_db $flow_in
  } else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $sram_lef
    foreach lef $block_lefs {
      read_lef $lef
    }
    uplevel #0 [list source [file join $flow_root flow common views.tcl]]
    read_verilog $flow_in
    link_design $design_name
  }

  uplevel #0 [list source [file join $flow_root flow common rc.tcl]]
  flow_read_constraints
  set_dont_use $dont_use_cells
}

# Port budgets count from the tree's mean arrival once ::clock_tree_built is
# set, so a stage reads the constraints again after building the tree.
proc flow_read_constraints {} {
  global sdc_file
  if {![file exists $sdc_file]} {
    error "constraints not found: $sdc_file"
  }
  read_sdc $sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extracted parasitics reach timing through a SPEF beside the stage's result.
proc flow_extract {} {
  global platform_dir flow_out
  set spef [file rootname $flow_out].spef
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}

# Hold repair may take the delay cells, which are barred everywhere else. One
# of them stands for some four buffers on a path that misses by 50 ps.
#
# A grade may bar more cells from hold repair alone (hold_dont_use), such as
# the SLVT buffers and delay cells, which count against the SLVT share.
set hold_dont_use {}

proc flow_repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  flow_repair_hold_buffers $margin
  set_dont_use $hold_cells
}

# Hold repair with the cells that are free at the time
proc flow_repair_hold_buffers {margin} {
  global hold_dont_use dont_use_cells
  if {[llength $hold_dont_use]} {
    set_dont_use $hold_dont_use
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $hold_dont_use]} {
    unset_dont_use $hold_dont_use
    set_dont_use $dont_use_cells
  }
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------

# Cells added by the stage get their supplies before the database is written.
proc flow_write_stage {} {
  global flow_out
  if {$flow_out eq ""} {
    error "FLOW_OUT is not set"
  }
  global_connect
  file mkdir [file dirname $flow_out]
  write_db $flow_out
  write_def [file rootname $flow_out].def
}

proc flow_stage_name {} {
  global flow_out
  return [file tail [file dirname $flow_out]]
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

# Registers of one unit, whether the netlist is flat (u_unit.name) or not.
proc flow_unit_registers {unit} {
  set registers {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match "${unit}.*" $name] || [string match "${unit}/*" $name]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc flow_report_timing {stage} {
  global report_dir
  set file [file join $report_dir ${stage}_timing.rpt]
  file delete [file join $report_dir ${stage}_paths.rpt]
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Worst path of a named group, printed to the log and kept in the stage's file
proc flow_report_path {title args} {
  global report_dir
  set file [file join $report_dir [flow_stage_name]_paths.rpt]
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts [format "path %-44s none" $title]
    return
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "path %-44s slack %8.2f" $title $slack]
  set stream [open $file a]
  puts $stream "==== $title"
  close $stream
  report_checks -path_delay max {*}$args -fields {slew cap fanout} >> $file
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# KLayout streams the stage's DEF with the platform's layer map and fills the
# cells from their GDS. The register file has no layout, so its cell stays
# empty.
proc flow_write_gds {block_gds} {
  global flow_out flow_root layer_map tech_lef cell_lefs sram_lef block_lefs cell_gds sram_master
  set command [list [flow_env PYTHON_EXE python3] [file join $flow_root flow common gds.py] \
                 --def [file rootname $flow_out].def --out [file rootname $flow_out].gds \
                 --tech $layer_map --allow-empty $sram_master]
  foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef] $block_lefs] {
    lappend command --lef $lef
  }
  foreach gds [concat $cell_gds $block_gds] {
    lappend command --gds $gds
  }
  exec {*}$command >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Pins of an earlier layout
# ----------------------------------------------------------------------------

# Signal pins {name layer x0 y0 x1 y1 placed} of a DEF's PINS section, the
# pin's box in the DEF's units, and the DEF's units per um
proc flow_def_pins {def} {
  set stream [open $def]
  set text [read $stream]
  close $stream
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "no units in $def"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $def"
  }
  set pins {}
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^(\S+) } $entry -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*;} $entry -> status x y]
        || [regexp -all {\+ LAYER} $entry] != 1} {
      error "pin entry not read in $def: [string range $entry 0 60]"
    }
    set name [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    lappend pins [list $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$status eq "PLACED"}]]
  }
  return [list $units $pins]
}

# Every signal pin of the design gets the box that the DEF gives it, so that
# a grade keeps the pins of an earlier layout exactly. A port that the DEF
# lacks, or a pin of the DEF that the design lacks, stops the stage.
proc flow_copy_pins {def} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [flow_def_pins $def] units pins
  if {$dbu % $units != 0} {
    error "database units ($dbu per um) are no multiple of the DEF's ($units per um) in $def"
  }
  set scale [expr {$dbu / $units}]
  set wanted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set wanted [$bterm getName] $bterm
    }
  }
  set copied 0
  foreach pin $pins {
    lassign $pin name layer_name x0 y0 x1 y1 placed
    if {![dict exists $wanted $name]} {
      error "pin $name of $def is not a port of the design"
    }
    set bterm [dict get $wanted $name]
    dict unset wanted $name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "layer $layer_name of pin $name is not in the technology"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x0 * $scale}] [expr {$y0 * $scale}] \
      [expr {$x1 * $scale}] [expr {$y1 * $scale}]
    $bpin setPlacementStatus [expr {$placed ? "PLACED" : "FIRM"}]
    incr copied
  }
  if {[dict size $wanted]} {
    error "[dict size $wanted] ports have no pin in $def, such as [lindex [dict keys $wanted] 0]"
  }
  puts "pins: $copied signal pins placed as in $def"
}
