# ============================================================================
# block_views.tcl : abstract and one corner's timing view of a level
# ============================================================================

# One session per corner, because a session with several corners gives every
# view the slow clock-to-output. FLOW_CORNERS names the corner, FLOW_IN the
# database and FLOW_OUT the folder of the views.

set ::env(TIMING_VIEW) 1
set level $::env(FLOW_LEVEL)
set view_dir [file normalize $::env(FLOW_OUT)]
set ::env(FLOW_OUT) [file join $view_dir $level.odb]
source [file join [file dirname [info script]] .. $level setup.tcl]

set source_stage [file tail [file dirname [file normalize $flow_in]]]
if {$source_stage in {cts route finish eco}} {
  set ::clock_tree_built 1
}
flow_read_design
if {[llength $flow_corners] != 1} {
  error "a timing view needs a session with one corner, not '$flow_corners'"
}
set corner [lindex $flow_corners 0]

# The stage's own extraction when it has one, else placement estimates
set spef [file rootname $flow_in].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $view_dir
write_timing_model -corner $corner -library_name ${design_name}_$corner \
  [file join $view_dir ${design_name}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}
