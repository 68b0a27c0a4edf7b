# ============================================================================
# load_placed.tcl : placed database at the slow corner for one mode
# ============================================================================

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)
read_sdc constraints/oahu_sfd.$::env(MODE).sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
