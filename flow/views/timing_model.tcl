# ============================================================================
# timing_model.tcl : Liberty timing model of the block, one corner
# ============================================================================

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# The model SDC has no driving cells, which would be counted into every arc,
# and no port loads. A port load changed after the first timing update, which
# the SDC itself runs, no longer reaches the delays, so write_timing_model
# cannot set it aside and the chip would count it a second time.
set sdc_mode func
set ::clock_tree_built 1
source $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name oahu_sfd_$corner -cell_name oahu_sfd $::env(OUT)
