# ============================================================================
# tall_grid.tcl    Core power grid of the tall derivative
# ============================================================================

# The macro row and the Gram engine fill the northern half, at about
# 2 W/mm2 as in the western half of release 1.1. The bump grid keeps its
# 40 um pitch, so each bump feeds the same area and the straps of release
# 1.1 hold: the M8 and M9 pitch of 8 um puts two straps of each net under
# every 16 um pad, and M9 now runs along the long side.
add_core_grid

set hot_half north
