# ============================================================================
# unit_centroids.tcl : centroid of each unit's cells in a placed database
# ============================================================================
# Usage: ODB=<placed .odb> openroad -exit -no_splash scripts/unit_centroids.tcl
# Prints, for each unit below, the mean of its cells' origins (lower left
# corners) in um, over all cells named in the unit and over its registers
# (masters with a CLK pin) alone. Synthesis flattens the units, so the named
# cells are nearly all registers. The run records compare placements by
# these figures.

if {![info exists ::env(ODB)]} { error "unit_centroids: set ODB" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_correlator u_frame_ctrl u_detector u_first_path u_accumulator}
foreach u $units { set n($u) 0; set sx($u) 0.0; set sy($u) 0.0; set rn($u) 0; set rx($u) 0.0; set ry($u) 0.0 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot < 0} continue
    set u [string range $name 0 [expr {$dot - 1}]]
    if {![info exists n($u)]} continue
    lassign [$inst getLocation] ox oy
    set x [expr {double($ox) / $dbu}]
    set y [expr {double($oy) / $dbu}]
    incr n($u); set sx($u) [expr {$sx($u) + $x}]; set sy($u) [expr {$sy($u) + $y}]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        incr rn($u); set rx($u) [expr {$rx($u) + $x}]; set ry($u) [expr {$ry($u) + $y}]
    }
}
foreach u $units {
    if {$n($u) == 0} { error "unit_centroids: no cell of $u" }
    set line [format "%-14s cells %6d at %5.0f, %5.0f" $u $n($u) [expr {$sx($u)/$n($u)}] [expr {$sy($u)/$n($u)}]]
    if {$rn($u) > 0} {
        append line [format "   registers %5d at %5.0f, %5.0f" $rn($u) [expr {$rx($u)/$rn($u)}] [expr {$ry($u)/$rn($u)}]]
    }
    puts $line
}
