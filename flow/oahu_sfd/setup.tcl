# ============================================================================
# setup.tcl : approved cells and placement padding
# ============================================================================

# The stock floorplan and placement steps size cells before they read the
# list, so it is applied again here.
set_dont_use $::env(DONT_USE_CELLS)

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
