# ============================================================================
# tapcell.tcl : rows around macros and the notch, then taps
# ============================================================================

# Rows narrower than 14 um get no tap, so they are removed.
cut_rows -halo_width_x 6 -halo_width_y 6 -row_min_width 14

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
