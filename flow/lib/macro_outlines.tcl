# ============================================================================
# macro_outlines.tcl : outline of each macro, in database units, one per line
# ============================================================================

read_db $::env(ODB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
