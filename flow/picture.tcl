# ============================================================================
# picture.tcl : layout picture of a stage, from its DEF
# ============================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen: FLOW_LEVEL names the
# level, FLOW_IN its DEF and FLOW_OUT the picture.

set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "mxq_slice"}]
source [file join [file dirname [info script]] $level setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $flow_in

# The grid hides the cells, so supply nets are left out of the picture.
# FLOW_PICTURE_AREA, four numbers in microns, narrows it to a window.
set area {}
if {[flow_env FLOW_PICTURE_AREA ""] ne ""} {
  set area [list -area $::env(FLOW_PICTURE_AREA)]
}
save_image -width [flow_env FLOW_PICTURE_WIDTH 1400] {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_out
