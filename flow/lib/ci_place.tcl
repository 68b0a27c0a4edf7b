# ============================================================================
# ci_place.tcl : global placement legalized for the CI checks
# ============================================================================

# CI judges the flow through global placement. Design repair at placement
# takes most of an hour at this size and is judged by the full flow only, so
# the global placement is legalized as it stands and the port buffers get
# their supplies.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect
write_db $::env(OUT)
