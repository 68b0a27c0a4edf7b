# ============================================================================
# outline.tcl : frozen L outline of oahu_sfd
# ============================================================================

# Derivation, from the first full synthesis (SAMPLE_BITS 2)
#   Cells after synthesis        550,238 um2  (2,266,651 less nine SRAMs)
#   Scan flops (8,038 x 6.256)    50,286 um2  (dfxtp_1 to sdfxtp_1)
#   SRAMs (9 x 190,712.55)     1,716,413 um2
#   Taps                       1.666% of the row area, about 0.01666 (A_L - 1.81 mm2)
#   A_L = (600,524 + 1,716,413 - 30,150) / (0.45 - 0.01666) = 5.277 mm2
# The L core is the core rectangle less the notch (the northeast 40% of the
# width by 45% of the height) widened by the core margin to the west and
# south, so A_L = (W - 2 mx)(H - 2 my) - 0.18 W H with W = 1.5 H, which gives
# H = 2,149 um. Edges are rounded to the row and site grids from the margins.
# The outline is frozen here and never grows.

namespace eval outline {
    variable die_width      3223.22
    variable die_height     2148.80
    variable margin_x       38.18
    variable margin_y       38.08
    variable notch_x        1933.84
    variable notch_y        1180.48
    variable utilization    45.0
}
