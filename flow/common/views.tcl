# ============================================================================
# views.tcl : corners and Liberty views
# ============================================================================

# FLOW_CORNERS narrows a session to one corner, as the block views need.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners

foreach corner $flow_corners {
  set process $corner_process($corner)
  foreach tag $vt_tags {
    foreach {group version suffix} $liberty_groups {
      set name asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${version}${suffix}
      read_liberty -corner $corner [file join $lib_dir $name]
    }
  }

  # The SRAM has a typical view only; the constraints derate it.
  read_liberty -corner $corner $sram_lib

  if {[info exists block_libs($corner)]} {
    foreach lib $block_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}
