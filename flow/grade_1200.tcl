# ============================================================================
# grade_1200.tcl : layout settings of the 1,200 MHz grade (833 ps)
# ============================================================================

# Read at the end of a level's setup.tcl when FLOW_GRADE is 1200. The period,
# the budgets and the uncertainty are in the grade's own constraints,
# constraints/LEVEL_1200.func.sdc.

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# SLVT cells count against the grade's 35% and give less delay, so hold
# repair takes RVT and LVT delay cells and buffers alone. The platform's list
# of delay cells names every flavour.
set hold_cells {}
foreach base {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach tag {R L} {
    lappend hold_cells ${base}_ASAP7_75t_$tag
  }
}
set hold_dont_use {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice keeps the outline of the 941 ps grade, 81.216 x 105.840 um, so
# that the top's floorplan holds; the top's outline follows from it.
if {$design_name eq "mxq_slice"} {
  set fixed_die {81.216 105.840}
}

# ----------------------------------------------------------------------------
# Scan input
# ----------------------------------------------------------------------------

# The flow's functional timing of scan_in counts from the mean clock arrival,
# as the shift constraints do. From the clock edge, hold repair put eleven
# buffers (about 400 ps at the slow corner) behind each chain input, and the
# first flat timing of the grade then missed setup by 46 ps from the top's
# chain register to a slice's first scan flop, a path that only shift mode
# uses.
if {$design_name eq "mxq_slice"} {
  set scan_in_at_mean 1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Both levels keep the pins of the 941 ps grade, read from its floorplans in
# the build folder that FLOW_PINS_BUILD names.
set pins_build [flow_env FLOW_PINS_BUILD ""]
if {$pins_build ne ""} {
  set pins_def [file join $pins_build $design_name floorplan $design_name.def]
} elseif {$flow_out ne "" && [flow_stage_name] eq "floorplan"} {
  error "grade 1200: FLOW_PINS_BUILD must name the build folder of the 941 ps grade"
}

# ----------------------------------------------------------------------------
# Clock between levels
# ----------------------------------------------------------------------------

# The top balances each slice's clock pin on the insertion delay of the
# slice's port registers at each corner, not on the middle of the slice's
# whole tree (G-1 of the design review's release 2.0 part). The slice's view
# sessions write its clock report and a copy of each view whose clock tree
# paths are the port registers' (views/balance/), and every stage of the top
# reads those copies; their timing arcs are the views' own.
if {$design_name eq "mxq_slice"} {
  set slice_clock_report 1
}
if {$design_name eq "rona_mxq"} {
  foreach corner {slow typical fast} {
    set block_libs($corner) [list [file join $block_view_dir balance ${block_master}_$corner.lib]]
  }
}

# ----------------------------------------------------------------------------
# Top routing
# ----------------------------------------------------------------------------

# At 833 ps the repair puts more buffers beside the output registers at the
# spine's north end, and a first global route of the top left two gcell
# edges there one track over capacity (east edge of the spine, y = 439 to
# 442 um). With a fifth of the lower layers' tracks kept back, not a
# quarter, one vertical edge stayed one track over at the spine's east edge
# (y = 276 um), where the row-2 down station's drivers reach the pins of
# slice 5, so M3 keeps back 15%.
if {$design_name eq "rona_mxq"} {
  set layer_adjustments {M2 0.20 M3 0.15 M4 0.20 M5 0.10 M6 0.20 M7 0.10}
}

# The first sign-off of the grade's top read 335 ps of slew, against 320,
# at the far end of the scan enable's net from the west pin, where the flow
# read 203 ps with the same parasitics (7.5 kOhm, 61 fF): scan_en is held at
# 0 in functional mode, so the flow's timer gave its drivers no slew at all
# and read only the wires' share. The design repair and the ECO stage's
# limit checks of the grade's top see scan_en as free.
if {$design_name eq "rona_mxq"} {
  set limit_free_ports {scan_en}
}

# ----------------------------------------------------------------------------
# Stations' clocks
# ----------------------------------------------------------------------------

# The trees of the grade's trials put the stations up to 33 ps ahead of the
# port registers of their slices at the slow corner in flat timing, once
# over the specification's 30 ps, although the tree's own balance puts the
# slices' clock pins on their port registers' insertion. The tree keeps
# some 55 ps back for what legalizing and routing may add, so it balances no
# finer than that. Release 2.0 puts one buffer ahead of every leaf driver of
# the stations' registers (34 to 42 ps at slow, 18 to 23 at fast in flat
# timing); on a leaf that also clocks other registers, the buffer drives the
# stations' pins alone. The hops toward the stations gain that time and
# those away from them lose it.
if {$design_name eq "rona_mxq"} {
  source [file join $flow_root flow rona_mxq station_clocks.tcl]
  set station_clock_delay_cell BUFx4_ASAP7_75t_R

  proc station_clocks_fixed {} {
    global station_clock_delay_cell
    set delayed {}
    set mixed 0
    dict for {name leaf} [station_leaves] {
      lassign $leaf loads rows shared
      incr mixed $shared
      lappend delayed [insert_buffer -buffer_cell $station_clock_delay_cell -load_pins $loads \
                         -buffer_name station_clock_delay -net_name station_clock_delay]
    }
    if {[llength $delayed] == 0} {
      error "no leaf of the stations' registers found to delay"
    }
    set_dont_touch $delayed
    puts "stations' clocks: [llength $delayed] leaves delayed by one $station_clock_delay_cell,\
          $mixed of them shared with other registers, whose station loads alone took the buffer"
  }

  proc flow_after_tree {} {
    global spare_cells
    if {$spare_cells} {
      strip_clock_buffers
      station_clocks_tuned
    } else {
      station_clocks_fixed
    }
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 2.1 lays the grade out again with spare cells after global
# placement (FLOW_SPARES = 1, flow/spares.tcl); release 2.0 has none.
set spare_cells [flow_env FLOW_SPARES 0]

# A leaf buffer of the output registers' tree, legalized into the strip
# between slice 6 and the north edge, read 2.08% of VDD drop at sign-off
# against the top's 2% (run r16l): the strips beside the spine lie far from
# the supply bumps. 2.1's top moves every clock buffer that the tree puts
# there into the spine, beside the fence it serves, before the repair
# legalizes it.
proc strip_clock_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set west 0
  set east [[$block getDieArea] xMax]
  set south [[$block getDieArea] yMax]
  set north 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
        set west [expr {max($west, [$box xMax] + [[$inst getHalo] xMax])}]
      } else {
        set east [expr {min($east, [$box xMin] - [[$inst getHalo] xMin])}]
      }
      set south [expr {min($south, [$box yMin] - [[$inst getHalo] yMin])}]
      set north [expr {max($north, [$box yMax] + [[$inst getHalo] yMax])}]
    }
  }
  set margin [expr {round(2.0 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {($y < $south || $y > $north) && ($x < $west || $x > $east)} {
      set x [expr {min(max($x, $west + $margin), $east - $margin)}]
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set y [expr {$y > $north ? [$box yMin] - $margin : [$box yMax] + $margin}]
          }
        }
      }
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "strips: $moved clock buffers moved into the spine"
}

# ----------------------------------------------------------------------------
# Stations' clocks from measurement
# ----------------------------------------------------------------------------

# Two trees whose pins differed by 1 nm put the stations 25.3 and 33.1 ps
# from their slices with the fixed buffers, so release 2.1 measures each
# station leaf against the middle of its slices' port-register band, at
# each corner in a session of its own, with no cell and with each candidate
# ahead of the leaf, and keeps the choice whose worst corner lies nearest
# the middle. A candidate whose slew at the stations' clock pins exceeds
# station_clock_max_slew at any corner is passed over. The leaves of row 3
# came some 60 ps early at slow, beyond HB2xp67's delay, so the slower delay
# cells are candidates too, and on a leaf shared with other registers, where
# the cell drives the stations' pins, a delay cell ahead of a buffer.
set station_clock_cells    {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                            HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                            HB4xp67_ASAP7_75t_R}
set station_clock_corners  {slow typical fast}
set station_pair_buffer    BUFx4_ASAP7_75t_R
set station_pair_delays    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set station_clock_max_slew 60.0

# Release 2.2's top (FLOW_TUNE_LEAVES = 1) read 34.5 ps at slow after the
# route from a station register on a leaf that the tuning after the tree
# had left without a delay cell, which the tune stage's swaps could not
# reach (run r21). Its tune stage tries the drivers of such leaves as well.
set station_leaf_cells {}
if {[flow_env FLOW_TUNE_LEAVES 0]} {
  set station_leaf_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                          BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
}

proc station_clocks_tuned {} {
  global station_clock_cells station_clock_corners station_clock_max_slew report_dir flow_root
  global station_pair_buffer station_pair_delays
  set tree_db [file join $report_dir station_tree.odb]
  write_db $tree_db
  foreach corner $station_clock_corners {
    set csv [file join $report_dir station_measure_$corner.csv]
    set ::env(FLOW_CORNERS)  $corner
    set ::env(FLOW_IN)       $tree_db
    set saved_out            $::env(FLOW_OUT)
    set ::env(FLOW_OUT)      $csv
    set ::env(STATION_CELLS) $station_clock_cells
    set ::env(STATION_PAIR_BUFFER) $station_pair_buffer
    set ::env(STATION_PAIR_DELAYS) $station_pair_delays
    exec [info nameofexecutable] -no_init -threads 4 -exit \
      [file join $flow_root flow rona_mxq station_measure.tcl] > [file join $report_dir station_measure_$corner.log] 2>@1
    set ::env(FLOW_OUT) $saved_out
    unset ::env(FLOW_CORNERS)
    set stream [open $csv]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] row_corner leaf rows mixed cell latency target slew
      set measured($leaf,$cell,$corner) [list $latency $target $slew]
    }
    close $stream
  }
  file delete $tree_db

  set table [open [file join $report_dir station_clocks.csv] w]
  puts $table "leaf,rows,cell,[join [lmap corner $station_clock_corners {
    string cat ${corner}_before_ps,${corner}_after_ps,${corner}_middle_ps}] ,],worst_after_ps"
  set delayed {}
  set counts [dict create]
  dict for {name leaf} [station_leaves] {
    lassign $leaf loads rows mixed
    set best none
    set best_worst 1e30
    set choices [concat none $station_clock_cells]
    if {$mixed} {
      lappend choices {*}[lmap delay $station_pair_delays {string cat $delay + $station_pair_buffer}]
    }
    foreach cell $choices {
      set worst 0.0
      set usable 1
      foreach corner $station_clock_corners {
        if {![info exists measured($name,$cell,$corner)]} {
          error "stations' clocks: no figure for $name with $cell at $corner"
        }
        lassign $measured($name,$cell,$corner) latency target slew
        set worst [expr {max($worst, abs($latency - $target))}]
        if {$cell ne "none" && $slew > $station_clock_max_slew} {
          set usable 0
        }
      }
      if {$usable && $worst < $best_worst - 0.05} {
        set best $cell
        set best_worst $worst
      }
    }
    set fields [list $name [join $rows " "] $best]
    foreach corner $station_clock_corners {
      lappend fields [lindex $measured($name,none,$corner) 0] [lindex $measured($name,$best,$corner) 0] \
        [lindex $measured($name,none,$corner) 1]
    }
    lappend fields [format %.2f $best_worst]
    puts $table [join $fields ,]
    dict incr counts $best
    if {[string match *+* $best]} {
      lassign [split $best +] delay buffer
      set driver [insert_buffer -buffer_cell $buffer -load_pins $loads \
                    -buffer_name station_clock_delay -net_name station_clock_delay]
      lappend delayed $driver [insert_buffer -buffer_cell $delay \
                                 -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
                                 -buffer_name station_clock_delay -net_name station_clock_delay]
    } elseif {$best ne "none"} {
      lappend delayed [insert_buffer -buffer_cell $best -load_pins $loads \
                         -buffer_name station_clock_delay -net_name station_clock_delay]
    }
  }
  close $table
  if {[llength $delayed]} {
    set_dont_touch $delayed
  }
  puts "stations' clocks: [dict size [station_leaves]] leaves, cells chosen: $counts"

  # The database right after the tuning, before repair and legalization,
  # for the stations' table by stage (flow/rona_mxq/station_report.tcl)
  write_db [file join $report_dir station_tuned.odb]
}

