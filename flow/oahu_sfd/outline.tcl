# ============================================================================
# outline.tcl : frozen L outline of oahu_sfd
# ============================================================================

# Derivation, from the synthesis of the product recipe (SAMPLE_BITS 1)
#   Cells after synthesis        437,901 um2  (2,154,314 less nine SRAMs)
#   Scan flops (6,950 x 6.256)    43,479 um2  (dfxtp_1 to sdfxtp_1)
#   SRAMs (9 x 190,712.55)     1,716,413 um2
#   Taps                       1.666% of the row area, about 0.01666 (A_L - 1.81 mm2)
#   A_L = (481,380 + 1,716,413 - 30,150) / (0.45 - 0.01666) = 5.002 mm2
# The L core is the core rectangle less the notch (the northeast 40% of the
# width by 45% of the height) widened by the core margin to the west and
# south, so A_L = (W - 2 mx)(H - 2 my) - 0.18 W H with W = 1.5 H, which gives
# H = 2,094 um. The margins are 83 sites and 14 rows, and the die and the
# notch corner are rounded to the site and row grids.
# The outline is frozen here and never grows.

namespace eval outline {
    variable die_width      3141.80
    variable die_height     2094.40
    variable margin_x       38.18
    variable margin_y       38.08
    variable notch_x        1885.08
    variable notch_y        1150.56
    variable utilization    45.0
}
