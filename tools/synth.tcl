# ============================================================================
# synth.tcl : gatesyn synthesis of the slice or the top
# ============================================================================

lassign $argv level out_dir
if {$level ni {mxq_slice rona_mxq}} {
    error "synth.tcl: level must be mxq_slice or rona_mxq, not '$level'"
}
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first library sets the time unit (ps).
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

# At the top the slice is a hardened block, timed by the default guesses
# unless SLICE_LIB names a view of it.
if {$level eq "rona_mxq" && [info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
    read_liberty $::env(SLICE_LIB)
}

set_dont_use $::env(DONT_USE_CELLS)

# Wires
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) $::env(SRAM_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Sources
# ============================================================================

read_rtl -top $level {*}$::env(RTL_FILES)
if {$level eq "rona_mxq"} {
    read_rtl -blackbox mxq_slice
}

# Registers keep their names, their polarity and their number, so that the
# sign-off RTL check pairs every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Constraints
# ============================================================================

# A speed grade (FLOW_GRADE, such as 1200) has functional constraints of its
# own, named after the level and the grade.
set sdc constraints/$level.func.sdc
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    set sdc constraints/${level}_$::env(FLOW_GRADE).func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# Clock gates. Registers are passed over, since they have no cell yet.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Inferred clock gates of the lower-power grade (CLOCK_GATE_CELL): slice
# registers that share an enable, in banks of at least CLOCK_GATE_MIN_BITS,
# lose their recirculating multiplexer to a gate of that cell. The gate's
# test enable is tied low here and joined to scan_en with the scan flops.
if {$level eq "mxq_slice" && [info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v

# ============================================================================
# Reports
# ============================================================================

report_results                  > $out_dir/$level.results.txt
report_cell_usage               > $out_dir/$level.usage.txt
report_checks -path_count 10    > $out_dir/$level.paths.txt
report_estimate -path_count 4   > $out_dir/$level.estimate.txt
report_check_types -violators   > $out_dir/$level.limits.txt

# Cell counts
set total 0
set count [dict create flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 blocks 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {$master eq "mxq_slice"} {
        dict incr count blocks
        continue
    }
    if {[string match fakeregfile_* $master]} {
        dict incr count macros
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr count $vt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr count flops
    } elseif {[string match ICG* $master]} {
        dict incr count clock_gates
    } elseif {[regexp {^(BUF|HB)} $master]} {
        dict incr count buffers
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        dict incr count inverters
    }
}

set report [open $out_dir/$level.cells.txt w]
puts $report [format "%-12s %8d" total $total]
dict for {name value} $count {
    if {$name in {R L SL}} {
        set share [expr {$total ? 100.0 * $value / $total : 0.0}]
        puts $report [format "%-12s %8d %6.1f %%" vt_$name $value $share]
    } else {
        puts $report [format "%-12s %8d" $name $value]
    }
}
puts $report [format "%-12s %8.4f" worst_slack [worst_slack -as_given]]
puts $report [format "%-12s %8.4f" total_neg [total_negative_slack -as_given]]
close $report
