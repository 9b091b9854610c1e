# ============================================================================
# platform.tcl : ASAP7 paths, views and cell choices
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_tags   {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

set sram_master fakeregfile_128x64
set sram_lef    [file join $lef_dir ${sram_master}.lef]
set sram_lib    [file join $lib_dir ${sram_master}.lib]

# Liberty groups per corner, one file per group and threshold voltage
set corner_process(slow)    SS
set corner_process(typical) TT
set corner_process(fast)    FF
set liberty_groups {
  AO     211120 .lib.gz
  INVBUF 220122 .lib.gz
  OA     211120 .lib.gz
  SIMPLE 211120 .lib.gz
  SEQ    220123 .lib
}

# ----------------------------------------------------------------------------
# Rows, taps and cell choices
# ----------------------------------------------------------------------------

set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set fill_masters  {}
foreach tag $vt_tags {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${base}_ASAP7_75t_$tag
  }
}

# DFFHQx4 and the asynchronous flops have no scan twin, so repair must not
# add them.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*
}

# Delay cells, barred with the other weak cells and freed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Scan twins of the plain flops (same drive, same threshold voltage)
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Tracks and layout
# ----------------------------------------------------------------------------

set track_file [file join $platform_dir openRoad make_tracks.tcl]
set layer_map  [file join $platform_dir KLayout asap7.lyt]
set cell_gds   {}
foreach tag $vt_tags {
  lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
