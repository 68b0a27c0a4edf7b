# ============================================================================
# netlist.tcl : netlist view with the antenna diodes
# ============================================================================

# The extraction names the antenna diodes on their nets, and OpenSTA loses the
# wire delay of a net whose SPEF names a pin missing from the netlist, so the
# diodes stay in. Cells without signal pins (taps, fill, decap) are left out.
read_db $::env(ODB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(OUT)
