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

# The first sign-off of the grade's top read 354 ps of slew, against 320,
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

# The top's tree put the stations 10 to 33 ps ahead of the port registers of
# their slices at the slow corner, 0 to 21 ps at typical and fast, in the
# flat timing of two trees in a row, once over the specification's 30 ps,
# although its own balance puts the slices' clock pins on their port
# registers' insertion. The tree keeps some 55 ps back for what legalizing
# and routing may add, so it balances no finer than that. One buffer ahead
# of every leaf driver of the stations' registers, some 20 ps at slow and
# 11 at fast, moves the stations into the middle of that band (on a leaf
# that also clocks other registers, the buffer drives the stations' pins
# alone); the hops
# toward the stations gain the same time and those away from them lose it
# (up station 0 to the output registers had 142 ps of flat slack).
if {$design_name eq "rona_mxq"} {
  set station_clock_delay_cell BUFx4_ASAP7_75t_R

  proc flow_after_tree {} {
    global station_clock_delay_cell
    set pattern {^u_(dn|up)_station[0-9]+[./]}
    set leaves {}
    foreach pin [all_registers -clock_pins] {
      if {![regexp $pattern [get_full_name $pin]]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      dict set leaves [get_full_name $net] $net
    }
    set delayed {}
    set mixed 0
    foreach name [lsort [dict keys $leaves]] {
      set net [dict get $leaves $name]
      set station_loads {}
      set other_loads 0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[regexp $pattern [get_full_name $load]]} {
          lappend station_loads $load
        } else {
          incr other_loads
        }
      }
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {$other_loads == 0 && [llength $driver] == 1} {
        set inst [get_cells -of_objects $driver]
        set loads [get_pins -of_objects $inst -filter "direction == input"]
      } else {
        # A leaf that also clocks other registers: the buffer drives the
        # stations' registers alone.
        set loads $station_loads
        incr mixed
      }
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
}

