# ============================================================================
# pdn.tcl : top grid on M8 and M9, joined to the slices through M7
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------

# The spine and the channels get the slices' own rails and straps. M7 keeps
# to 10.8 um there to leave the spine's tracks to its buses, and M8 and M9
# carry the supply from the pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.800 -offset 2.000

# The bumps stand at 20 um plus multiples of 40 um. With VSS straps at 2 um
# and VDD straps at 6 um modulo 8 um, every pad covers two straps of its net.
set top_strap_offset [expr {2.0 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 2.000 -pitch 8.000 -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 2.000 -pitch 8.000 -offset $top_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and wider spacing on V8 than the
# default arrays give, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Sign-off draws a slice's current at the middle of its M6 pins, so a VDD
# and a VSS strap stand 0.54 um either side of the slice's centre line.
set slice_strap_offset [expr {fmod($slice_width / 2 - 1.620, 2.160)}]

# The slices' M7 cuts the die's M7 short at their halos, and pdngen warns
# (PDN-0178) that some channels keep M7 of one net only, where no M8 strap
# of the other net crosses them. Their rails are fed along M6 from the spine
# and the die edge.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master \
  -halo [list $block_halo_x $block_halo_y $block_halo_x $block_halo_y]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.536 -pitch 2.160 -offset $slice_strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
