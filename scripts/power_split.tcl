# ============================================================================
# power_split.tcl : instance power and register clock-pin power
# ============================================================================

# Reads the finished netlist with the sign-off run's Liberty files,
# parasitics, port constraints and workload activity, as sign-off's power
# table does, and writes to POWER_OUT:
#   instances.tsv  power of every leaf instance (first pass)
#   pins.tsv       every signal pin with its direction and net
#   registers.tsv  internal power of the registers with only CLK toggling
# The Python side (scripts/power_split.py) sets the environment.

foreach name {POWER_LIBS POWER_NETLIST POWER_TOP POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT POWER_REGISTERS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "POWER FAIL: $name is not set"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $env(POWER_LIBS) { read_liberty $lib }
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(POWER_SPEF)] 1]
read_spef $env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(POWER_SDC)

# The activity file fills the array ::so::activity and applies it.
namespace eval ::so {}
source $env(POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# First pass: every leaf instance
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $env(POWER_OUT)/instances.tsv w]
set pins  [open $env(POWER_OUT)/pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\tdirection\tnet"
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set net [$pin net]
        puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
                              [string map {\\ {}} [get_full_name $net]]] \t]
    }
    foreach pattern $env(POWER_REGISTERS) {
        if {[string match $pattern $cell]} {
            lappend registers $inst
            break
        }
    }
}
close $table
close $pins

# ----------------------------------------------------------------------------
# Second pass: registers with every pin but CLK still
# ----------------------------------------------------------------------------

# The duty stays as in the workload, so that state-dependent clock-pin power
# is read at the same states. Every duty is read before the first change,
# because reading one after a change propagates the design's activity again.
set still {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still { sta::set_power_pin_activity $pin 0 $duty }

set table [open $env(POWER_OUT)/registers.tsv w]
puts $table "instance\tcell\tclock_internal_w"
foreach inst $registers {
    set power [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 0]] \t]
}
close $table
puts "POWER DONE [llength $registers] registers"
