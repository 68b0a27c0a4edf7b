# ============================================================================
# sram_release.tcl : after global placement, SRAM pins and scan enable tree
# ============================================================================

# The pin cells stay fixed through both global placements. Repair then must
# be free to buffer and size them (a held cell blocks buffering of its input
# net, RSZ-3006), and legalization moves them by a site or two at most.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst sram_pin] ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 23 "SRAM pin cells released after global placement: $released"

# Scan enable tree
source $::env(FLOW_DIR)/scan_enable_tree.tcl
