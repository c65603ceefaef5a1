# ============================================================================
# tall_grid.tcl    Core power grid of the tall derivative
# ============================================================================

# The macro row and the Gram engine fill the northern half, at about
# 2 W/mm2 as in the western half of release 1.1. The bump grid keeps its
# 40 um pitch, so each bump feeds the same area and the pitches of release
# 1.1 hold: the M8 and M9 pitch of 8 um puts two straps of each net under
# every 16 um pad, and M9 now runs along the long side.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.00  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.00  -offset 1.000

# Cut pitches of the sign-off deck above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop check on the floorplan
set hot_half    north
set hot_density 2.0e-6
