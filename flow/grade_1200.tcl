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
