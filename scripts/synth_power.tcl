# ============================================================================
# synth_power.tcl : workload power of a synthesized netlist, ideal clock
# ============================================================================

# Reads a synthesized netlist (POWER_NETLIST, top POWER_TOP) with the TT
# Liberty of every flavour, the port constraints (POWER_SDC) and the
# workload activity (POWER_ACTIVITY) of a sign-off run, without wires or a
# clock tree, and writes the report of power groups to POWER_OUT. Register
# pins and ports take the run's activity by name; the rest is propagated,
# so the figure compares netlists and is no sign-off figure. A missing input
# fails: seen with a netlist path that does not exist ("POWER FAIL: no
# POWER_NETLIST ...").

foreach name {PLATFORM_DIR POWER_NETLIST POWER_TOP POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
foreach name {POWER_NETLIST POWER_SDC POWER_ACTIVITY} {
  if {![file isfile $env($name)]} {
    puts "POWER FAIL: no $name at $env($name)"
    exit 1
  }
}

set lib_dir [file join $env(PLATFORM_DIR) lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob [file join $lib_dir asap7sc7p5t_*_${vt}_TT_nldm_*]]] {
    read_liberty $lib
  }
}
read_liberty [file join $lib_dir fakeregfile_128x64.lib]
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(POWER_SDC)
namespace eval ::so {}
source $env(POWER_ACTIVITY)

report_power > $env(POWER_OUT)
puts "SYNTH POWER DONE: $env(POWER_OUT)"
