# ============================================================================
# tune.tcl : the stations' clocks tuned again on the routed top (release 2.1)
# ============================================================================

# The tuning after the tree puts every station leaf near the middle of its
# band, and the estimates of placement and global routing move the leaves
# and the slices' clock pins again against extraction (run record r19 of
# runs/ gives the table by stage). This stage measures the routed top with
# extracted parasitics against the references that the flat timing check
# takes: at each corner, in sessions of their own, the flat timing check
# itself (scripts/flat_timing.tcl) on the top and its slices gives every
# pair of a station register and the slice register across a slice pin, and
# the routed top gives, for each delay cell of the stations with each
# candidate in its place, the worst pair of the station registers below the
# cell's driver (station_trial.tcl), and the port registers' distance from
# the mean clock arrival with each candidate driver of their leaves
# (port_trial.tcl). Each delay cell keeps its cell or takes the candidate
# whose worst pair over the corners lies nearest 0, and each port leaf
# beyond the window takes the driver that brings it within it, in rounds of
# trials alone, since a changed cell loads the tree above its neighbours.
# The changed cells are legalized where they stand, their nets alone are
# routed again, and the top is measured again. A pass that changes nothing
# ends the stage; a stage whose pairs or port registers still exceed their
# limits after its last pass stops with a message.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_read_design

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# The specification's bound on the clock between a station and its slices'
# registers, in ps, the number of passes on the layout, the rounds of trials
# in each, and the least gain, in ps, for which a cell is changed.
set tune_limit  30.0
set tune_passes 2
set tune_rounds 4
set tune_gain   1.0
set tune_corners {slow typical fast}

# Sign-off holds the top's port registers within 5% of the period of the
# mean clock arrival at the registers. The first tuned top read 42.1 ps at
# slow from its output registers to the mean, against 41.65 ps: the tuning
# moved the stations, a third of the top's registers, later. Leaves of port
# registers beyond the bar less port_margin take the driver among
# port_cells that brings them within it with the least change of latency;
# port_max_slew keeps the stations' slew bar.
set tune_period [get_property [get_clocks clk] period]
set port_bar    [expr {0.05 * $tune_period}]
set port_margin 4.0
set port_window [expr {$port_bar - $port_margin}]
set port_max_slew $station_clock_max_slew
set port_insert_cell BUFx2_ASAP7_75t_R

# Port registers: the first registers behind the data inputs and the last
# ones ahead of the outputs, as port_trial.tcl takes them
set tune_port_registers [dict create]
set tune_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend tune_inputs $port
  }
}
foreach cell [concat [get_fanout -from $tune_inputs -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
    dict set tune_port_registers [get_full_name $cell] 1
  }
}
set port_cells  {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R
                 BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R
                 BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

set slice_finish [file join $flow_build mxq_slice finish]
set tune_root    [file rootname $flow_out]

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Runs one session a corner side by side and waits for them all; each job is
# {kind corner result command log}.
proc tune_run {jobs} {
  set running {}
  foreach job $jobs {
    lassign $job kind corner result command log
    lappend running [list $kind $corner $result [open "|$command >& [list $log]" w] $log]
  }
  foreach job $running {
    lassign $job kind corner result channel log
    if {[catch {close $channel} message] || ![file isfile $result]} {
      error "tune: the $kind session at $corner failed ($log): $message"
    }
  }
}

# Trials at each corner on the database just written, with the assignment
# that the file names put in first (or none), against the pass's station
# pairs and, after the pass's first trials, their latencies as base. Fills
# tune_trial (cell,candidate,corner -> latency slew worst), tune_context
# (cell -> master in the session), tune_latency (corner,register -> latency)
# and tune_below (cell -> registers).
proc tune_trials {pass label assign_file} {
  global tune_corners tune_root report_dir flow_root station_clock_cells station_pair_delays station_leaf_cells
  global tune_trial tune_context tune_latency tune_below
  set jobs {}
  foreach corner $tune_corners {
    set csv [file join $report_dir station_trial_${label}_$corner.csv]
    set base ""
    if {$label ne "${pass}_0"} {
      set base [file join $report_dir station_trial_${pass}_0_${corner}_latency.csv]
    }
    set command [list env FLOW_CORNERS=$corner FLOW_IN=[file join $report_dir station_trial.odb] FLOW_OUT=$csv \
                   STATION_SPEF=$tune_root.spef STATION_CELLS=$station_clock_cells \
                   STATION_PAIR_DELAYS=$station_pair_delays STATION_LEAF_CELLS=$station_leaf_cells \
                   STATION_ASSIGN=$assign_file \
                   STATION_PAIRS=[file join $report_dir station_pairs_${pass}_$corner.csv] STATION_BASE=$base \
                   [info nameofexecutable] -no_init -threads 2 -exit \
                   [file join $flow_root flow rona_mxq station_trial.tcl]]
    lappend jobs [list trial $corner $csv $command [file rootname $csv].log]
  }
  tune_run $jobs
  array unset tune_trial
  array unset tune_context
  array unset tune_latency
  array unset tune_below
  foreach corner $tune_corners {
    set stream [open [file join $report_dir station_trial_${label}_$corner.csv]]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] row_corner cell master candidate value slew worst
      set tune_trial($cell,$candidate,$corner) [list $value $slew $worst]
      set tune_context($cell) $master
    }
    close $stream
    set stream [open [file join $report_dir station_trial_${label}_${corner}_latency.csv]]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] register value
      set tune_latency($corner,$register) $value
    }
    close $stream
  }
  set stream [open [file join $report_dir station_trial_${label}_[lindex $tune_corners 0]_registers.csv]]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] cell register
    lappend tune_below($cell) $register
  }
  close $stream
}

# Extracts the top, writes its netlist and database, and runs the flat timing
# check and the trials at each corner. Fills pairs (corner,register ->
# differences, station minus slice, as the layout stands), present (cell ->
# master) and base (corner,register -> latency in the trial sessions).
proc tune_measure {label} {
  global tune_root tune_corners slice_finish flow_grade platform_dir flow_root report_dir
  global tune_pairs tune_present tune_base tune_latency tune_context
  flow_extract
  write_verilog $tune_root.v
  write_db [file join $report_dir station_trial.odb]

  set jobs {}
  foreach corner $tune_corners {
    set flat_dir [file join $report_dir flat_${label}_$corner]
    set command [list env FLAT_MODE=func FLAT_CORNER=$corner FLAT_TOP=[file dirname $tune_root] \
                   FLAT_SLICE=$slice_finish FLAT_OUT=$flat_dir PLATFORM_DIR=$platform_dir FLOW_GRADE=$flow_grade \
                   [flow_env STA sta] -no_init -no_splash -threads 2 -exit [file join $flow_root scripts flat_timing.tcl]]
    lappend jobs [list flat $corner [file join $flat_dir station_pairs.csv] $command $flat_dir.log]
  }
  tune_run $jobs

  array unset tune_pairs
  foreach corner $tune_corners {
    set stream [open [file join $report_dir flat_${label}_$corner station_pairs.csv]]
    set out [open [file join $report_dir station_pairs_${label}_$corner.csv] w]
    puts $out "register,station_minus_slice_ps"
    gets $stream
    set count 0
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] mode row_corner slice direction station_pin slice_pin station_ns slice_ns
      set station [string range $station_pin 0 [expr {[string last / $station_pin] - 1}]]
      set difference [expr {1000.0 * ($station_ns - $slice_ns)}]
      lappend tune_pairs($corner,$station) $difference
      puts $out [format "%s,%.1f" $station $difference]
      incr count
    }
    close $stream
    close $out
    if {$count == 0} {
      error "tune: no station pairs at $corner"
    }
  }
  tune_trials $label ${label}_0 ""
  tune_port_trials ${label}_0 ""
  global tune_port tune_port_master tune_port_measured tune_port_master_measured
  array unset tune_port_measured
  array set tune_port_measured [array get tune_port]
  array unset tune_port_master_measured
  array set tune_port_master_measured [array get tune_port_master]
  array unset tune_present
  array set tune_present [array get tune_context]
  array unset tune_base
  array set tune_base [array get tune_latency]
}

# Port trials at each corner on the database just written. Fills
# tune_port (leaf,candidate,corner -> min max slew mean), tune_port_master
# (leaf -> master) and tune_port_driver (leaf -> driver).
proc tune_port_trials {label assign_file} {
  global tune_corners tune_root report_dir flow_root port_cells port_window
  global tune_port tune_port_master tune_port_driver
  set jobs {}
  foreach corner $tune_corners {
    set csv [file join $report_dir port_trial_${label}_$corner.csv]
    set command [list env FLOW_CORNERS=$corner FLOW_IN=[file join $report_dir station_trial.odb] FLOW_OUT=$csv \
                   STATION_SPEF=$tune_root.spef PORT_CELLS=$port_cells PORT_WINDOW_PS=$port_window \
                   STATION_ASSIGN=$assign_file \
                   [info nameofexecutable] -no_init -threads 2 -exit \
                   [file join $flow_root flow rona_mxq port_trial.tcl]]
    lappend jobs [list port $corner $csv $command [file rootname $csv].log]
  }
  tune_run $jobs
  array unset tune_port
  array unset tune_port_master
  array unset tune_port_driver
  foreach corner $tune_corners {
    set stream [open [file join $report_dir port_trial_${label}_$corner.csv]]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] row_corner leaf driver master candidate low high slew mean
      set tune_port($leaf,$candidate,$corner) [list $low $high $slew $mean]
      set tune_port_master($leaf) $master
      set tune_port_driver($leaf) $driver
    }
    close $stream
  }
}

# Distance beyond the window of a leaf's port registers with a candidate,
# over the corners where the leaf was measured (0 when within), and the
# largest slew
proc tune_port_excess {leaf candidate window} {
  global tune_port tune_corners
  set excess 0.0
  set slew 0.0
  foreach corner $tune_corners {
    if {![info exists tune_port($leaf,$candidate,$corner)]} {
      continue
    }
    lassign $tune_port($leaf,$candidate,$corner) low high corner_slew mean
    set excess [expr {max($excess, $mean - $window - $low, $high - $mean - $window)}]
    set slew [expr {max($slew, $corner_slew)}]
  }
  return [list $excess $slew]
}

# Drivers to change: driver -> master. A leaf keeps its driver when within
# the window at every corner where it was measured; otherwise it takes the
# candidate within it, under the slew bar, with the least change of latency
# at slow; a leaf that no candidate brings within it is listed in
# tune_port_insert.
proc tune_port_choose {label} {
  global tune_port tune_port_master tune_port_driver tune_corners port_window port_max_slew report_dir
  global tune_port_insert
  set tune_port_insert {}
  set choices {}
  set stream [open [file join $report_dir port_tune_$label.csv] w]
  puts $stream "leaf,driver,master,chosen,excess_before_ps,excess_after_ps"
  foreach leaf [lsort -dictionary [array names tune_port_master]] {
    set master $tune_port_master($leaf)
    lassign [tune_port_excess $leaf $master $port_window] before
    if {$before <= 0.0} {
      continue
    }
    set corner [lindex $tune_corners 0]
    set reference [lindex $tune_port($leaf,$master,$corner) 0]
    set best $master
    set best_key {1 1e30}
    foreach key [array names tune_port $leaf,*,$corner] {
      set candidate [lindex [split $key ,] 1]
      lassign [tune_port_excess $leaf $candidate $port_window] excess slew
      if {$slew > $port_max_slew} {
        continue
      }
      set change [expr {abs([lindex $tune_port($leaf,$candidate,$corner) 0] - $reference)}]
      set rank [expr {$excess <= 0.0 ? [list 0 $change] : [list 1 $excess]}]
      if {[lindex $rank 0] < [lindex $best_key 0]
          || ([lindex $rank 0] == [lindex $best_key 0] && [lindex $rank 1] < [lindex $best_key 1])} {
        set best $candidate
        set best_key $rank
      }
    }
    lassign [tune_port_excess $leaf $best $port_window] after
    if {$after > 0.0} {
      # No driver brings the leaf within the window: a buffer of its own
      # goes ahead of its port registers when the pass is applied.
      set best $master
      lappend tune_port_insert $leaf
    }
    puts $stream [format "%s,%s,%s,%s,%.1f,%.1f" $leaf $tune_port_driver($leaf) $master \
                    [expr {$after > 0.0 ? "own buffer" : $best}] $before $after]
    if {$best ne $master} {
      lappend choices $tune_port_driver($leaf) $best
    }
  }
  close $stream
  return $choices
}

# Worst port register beyond the mean at each corner, present drivers:
# {worst {corner worst ...}}; leaves within the window at measurement count 0.
proc tune_port_worst {} {
  global tune_port tune_port_master tune_corners
  set result {}
  set all 0.0
  foreach corner $tune_corners {
    set worst 0.0
    foreach leaf [array names tune_port_master] {
      if {[info exists tune_port($leaf,$tune_port_master($leaf),$corner)]} {
        lassign $tune_port($leaf,$tune_port_master($leaf),$corner) low high slew mean
        set worst [expr {max($worst, $mean - $low, $high - $mean)}]
      }
    }
    lappend result $corner $worst
    set all [expr {max($all, $worst)}]
  }
  return [list $all $result]
}

# Worst pair as the layout stands, shifted by the latencies of the present
# trial sessions against the base: {worst {corner worst ...}}
proc tune_worst {} {
  global tune_pairs tune_corners tune_base tune_latency
  set result {}
  set all 0.0
  foreach corner $tune_corners {
    set worst 0.0
    foreach key [array names tune_pairs $corner,*] {
      set register [string range $key [string length $corner,] end]
      set shift 0.0
      if {[info exists tune_latency($corner,$register)] && [info exists tune_base($corner,$register)]} {
        set shift [expr {$tune_latency($corner,$register) - $tune_base($corner,$register)}]
      }
      foreach difference $tune_pairs($key) {
        set worst [expr {max($worst, abs($difference + $shift))}]
      }
    }
    lappend result $corner $worst
    set all [expr {max($all, $worst)}]
  }
  return [list $all $result]
}

# ----------------------------------------------------------------------------
# Choice
# ----------------------------------------------------------------------------

# The next assignment from the present trial sessions: each cell keeps its
# master in them or takes the candidate whose worst pair, over the corners
# and the registers below the cell's driver, lies nearest 0, by at least
# tune_gain. A candidate whose slew at the stations' clock pins exceeds
# station_clock_max_slew at any corner is passed over. Returns a list
# cell master ... and writes a row for every cell to the round's table.
proc tune_choose {label} {
  global tune_trial tune_context tune_below tune_corners tune_gain station_clock_max_slew report_dir
  set assignment {}
  set stream [open [file join $report_dir station_tune_$label.csv] w]
  puts $stream "cell,registers,master,chosen,[join [lmap corner $tune_corners {string cat ${corner}_master_ps}] ,],[join [lmap corner $tune_corners {string cat ${corner}_chosen_ps}] ,]"
  foreach cell [lsort -dictionary [array names tune_context]] {
    set master $tune_context($cell)
    set candidates {}
    foreach key [array names tune_trial $cell,*,[lindex $tune_corners 0]] {
      lappend candidates [lindex [split $key ,] 1]
    }
    set best $master
    set best_worst 1e30
    set master_worst 0.0
    foreach candidate [lsort $candidates] {
      set worst 0.0
      set usable 1
      foreach corner $tune_corners {
        lassign $tune_trial($cell,$candidate,$corner) value slew corner_worst
        set worst [expr {max($worst, $corner_worst)}]
        if {$candidate ne $master && $slew > $station_clock_max_slew} {
          set usable 0
        }
      }
      if {$candidate eq $master} {
        set master_worst $worst
      }
      if {$usable && $worst < $best_worst} {
        set best $candidate
        set best_worst $worst
      }
    }
    if {$best eq $master || $best_worst >= $master_worst - $tune_gain} {
      set best $master
    }
    lappend assignment $cell $best
    set fields [list $cell [llength $tune_below($cell)] $master $best]
    foreach candidate [list $master $best] {
      foreach corner $tune_corners {
        lappend fields [format %.1f [lindex $tune_trial($cell,$candidate,$corner) 2]]
      }
    }
    puts $stream [join $fields ,]
  }
  close $stream
  return $assignment
}

# Rounds of choice in the trial sessions alone: each round's assignment of
# the stations' delay cells and the port registers' leaf drivers is put in
# and tried again, since a changed cell loads the tree above its neighbours.
# Of the rounds' assignments the one with the lowest worst pair in its own
# trials, and then the port registers nearest the mean, is kept, with the
# port leaves that no driver brings within the window in them.
# Returns {worst port_worst assignment inserts}, the assignment as cell
# master ..., inserts the leaves that need a buffer of their own.
proc tune_rounds {label} {
  global tune_rounds report_dir tune_present port_window tune_port_insert
  lassign [tune_worst] best_worst
  lassign [tune_port_worst] best_port
  tune_port_choose ${label}_0_check
  set best_inserts $tune_port_insert
  set best {}
  set current [array get tune_present]
  set port_assign [dict create]
  for {set round 1} {$round <= $tune_rounds} {incr round} {
    set next [tune_choose ${label}_$round]
    foreach {driver master} [tune_port_choose ${label}_$round] {
      dict set port_assign $driver $master
    }
    set next [concat $next $port_assign]
    if {$next eq $current} {
      break
    }
    set file [file join $report_dir station_assign_${label}_$round.csv]
    set stream [open $file w]
    puts $stream "cell,master"
    foreach {cell master} $next {
      puts $stream "$cell,$master"
    }
    close $stream
    tune_trials $label ${label}_$round $file
    tune_port_trials ${label}_$round $file
    lassign [tune_worst] worst
    lassign [tune_port_worst] port_worst
    puts [format "tune: %s round %d: %d port drivers assigned, worst pair %.1f ps, port registers %.1f ps from the mean" \
            $label $round [dict size $port_assign] $worst $port_worst]
    # The leaves that no driver brings within the window in this round
    tune_port_choose ${label}_${round}_check
    set inserts $tune_port_insert
    if {$worst < $best_worst || ($worst == $best_worst && $port_worst < $best_port)} {
      set best_worst $worst
      set best_port $port_worst
      set best $next
      set best_inserts $inserts
    }
    set current $next
  }
  return [list $best_worst $best_port $best $best_inserts]
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

set log [open [file join $report_dir station_tune.rpt] w]
puts $log "Stations' clocks on the routed top: worst station minus slice register pair, ps, by corner"
set changed_total 0
array set rerouted {}
for {set pass 1} {1} {incr pass} {
  tune_measure pass$pass
  lassign [tune_worst] worst by_corner
  set line [format "measured before pass %d: worst %.1f (%s)" $pass $worst \
              [join [lmap {corner value} $by_corner {format "%s %.1f" $corner $value}] ", "]]
  puts $log $line
  puts "tune: $line"
  lassign [tune_port_worst] port_worst port_by_corner
  set line [format "port registers before pass %d: furthest %.1f ps from the mean (%s), %d leaves beyond %.1f ps" \
              $pass $port_worst [join [lmap {corner value} $port_by_corner {format "%s %.1f" $corner $value}] ", "] \
              [array size tune_port_master] $port_window]
  puts $log $line
  puts "tune: $line"
  if {$pass > $tune_passes} {
    break
  }
  lassign [tune_rounds pass$pass] predicted predicted_port assignment inserts
  array unset choice
  array unset port_driver
  set stations 0
  set leaf_drivers 0
  foreach {cell master} $assignment {
    set present [get_property [get_cells $cell] ref_name]
    if {$master ne $present} {
      set choice($cell) $master
      set tune_present($cell) $present
      if {[string match station_clock_delay* $cell]} {
        incr stations
      } elseif {[info exists tune_below($cell)]} {
        set port_driver($cell) 1
        incr leaf_drivers
      } else {
        set port_driver($cell) 1
      }
    }
  }
  puts $log [format "pass %d: %d delay cells and %d port leaf drivers change, %d port leaves take a buffer; in the trials worst pair %.1f ps, port registers %.1f ps from the mean" \
               $pass $stations [expr {[array size port_driver] - $leaf_drivers}] [llength $inserts] $predicted $predicted_port]
  if {$leaf_drivers} {
    puts $log "pass $pass: $leaf_drivers drivers of station leaves without a delay cell change"
  }
  if {[array size choice] == 0 && [llength $inserts] == 0} {
    break
  }

  global_route -start_incremental
  array unset changed
  array set changed {}
  foreach cell [lsort [array names choice]] {
    if {[info exists port_driver($cell)] && ![[$block findInst $cell] isDoNotTouch]} {
      replace_cell [get_cells $cell] $choice($cell)
    } else {
      unset_dont_touch [get_cells $cell]
      replace_cell [get_cells $cell] $choice($cell)
      set_dont_touch [get_cells $cell]
    }
    set changed([[$block findInst $cell] getName]) 1
    puts $log "pass $pass: $cell $tune_present($cell) -> $choice($cell)"
  }
  incr changed_total [array size choice]

  # A port leaf that no driver brings within the window takes a buffer of
  # its own ahead of its port registers, beside them.
  foreach leaf $inserts {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]
          && [dict exists $tune_port_registers [get_full_name [get_property $pin instance]]]} {
        lappend loads $pin
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $loads] == 0} {
      error "tune: no port register on $leaf"
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $loads] / $units}] [expr {$sum_y / [llength $loads] / $units}]]
    set buffer [insert_buffer -buffer_cell $port_insert_cell -load_pins $loads -location $location \
                  -buffer_name port_clock_delay -net_name port_clock_delay]
    set changed([[$block findInst [get_full_name $buffer]] getName]) 1
    incr changed_total
    puts $log "pass $pass: $leaf: [get_full_name $buffer] $port_insert_cell ahead of [llength $loads] port registers"
  }

  # The changed cells are legalized where they stand.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Only their nets are routed again.
  foreach name [array names changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set rerouted([$net getName]) $pass
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $report_dir tune_drc.rpt] -verbose 0
}
# ----------------------------------------------------------------------------
# Hold after the tuning
# ----------------------------------------------------------------------------

# A port register whose clock came later lost hold from its neighbour: the
# first tuned top missed hold at the fast corner by 0.45 ps at sign-off
# (u_out_row.valid_q to u_out_row.data_q[212], the scan input), where the
# flow read +0.6 ps, and the ECO stage repairs at slow alone. Every endpoint
# within tune_hold_margin of a hold miss at either corner of this session
# takes one delay cell ahead of it, beside it, when its setup slack at slow
# keeps tune_hold_setup after that; the cells are legalized and their nets
# routed as above.
set tune_hold_margin 3.0
set tune_hold_setup  60.0
set tune_hold_cell   HB1xp67_ASAP7_75t_R
flow_extract
set early [find_timing_paths -path_delay min -slack_max $tune_hold_margin -group_path_count 100000 \
             -endpoint_path_count 1]
array unset changed
array set changed {}
set held 0
if {[llength $early]} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  foreach path $early {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      puts $log [format "hold: %s %.1f ps left, a port" [get_full_name $endpoint] [get_property $path slack]]
      continue
    }
    set late [find_timing_paths -path_delay max -to $endpoint -group_path_count 1]
    set setup [expr {[llength $late] ? [get_property [lindex $late 0] slack] : 1e30}]
    if {$setup < $tune_hold_setup} {
      puts $log [format "hold: %s %.1f ps left, setup slack %.1f ps" [get_full_name $endpoint] \
                   [get_property $path slack] $setup]
      continue
    }
    set name [get_full_name $endpoint]
    lassign [[$block findITerm $name] getAvgXY] found x y
    set units [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $tune_hold_cell -load_pins [list $endpoint] \
                  -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                  -buffer_name tune_hold -net_name tune_hold]
    set changed([[$block findInst [get_full_name $buffer]] getName]) 1
    incr held
    puts $log [format "hold: %s %.1f ps, setup %.1f ps: %s %s" $name [get_property $path slack] $setup \
                 [get_full_name $buffer] $tune_hold_cell]
  }
  set_dont_use $hold_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [array names changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set rerouted([$net getName]) hold
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $report_dir tune_drc.rpt] -verbose 0
  flow_extract
}
puts $log "hold: $held delay cells ahead of endpoints within $tune_hold_margin ps of a miss"
incr changed_total $held

check_placement -verbose
puts $log "cells changed $changed_total, nets rerouted [array size rerouted]"
close $log
file delete [file join $report_dir station_trial.odb]

# The last measurement stands for the layout.
array unset tune_latency
array set tune_latency [array get tune_base]
array unset tune_port
array set tune_port [array get tune_port_measured]
array unset tune_port_master
array set tune_port_master [array get tune_port_master_measured]
lassign [tune_worst] worst by_corner
if {$worst > $tune_limit} {
  error [format "tune: the stations' pairs reach %.1f ps after %d passes, over the limit of %.1f ps (station_tune.rpt)" \
           $worst $tune_passes $tune_limit]
}
lassign [tune_port_worst] port_worst
if {$port_worst > $port_bar} {
  error [format "tune: port registers lie %.1f ps from the mean after %d passes, over %.2f ps (station_tune.rpt)" \
           $port_worst $tune_passes $port_bar]
}

flow_report_timing tune
flow_write_stage
