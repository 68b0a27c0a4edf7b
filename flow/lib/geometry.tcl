# ============================================================================
# geometry.tcl : grid and unit helpers for the flow hooks
# ============================================================================

namespace eval geometry {
    variable site_width  0.46
    variable row_height  2.72
    variable sram_width  479.78
    variable sram_height 397.5
}

proc geometry::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc geometry::snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Row-aligned y nearest the target whose SRAM top edge lies 0.3 to 1.6 um above
# a multiple of 6.9 um; edges 0.8 and 1.5 um above one routed, 2.5 and 3.6 um
# above one overflowed.
proc geometry::sram_y {target} {
    variable row_height
    variable sram_height
    set origin [snap $target $outline::margin_y $row_height]
    for {set distance 0} {$distance < 20} {incr distance} {
        foreach step [list $distance [expr {-$distance}]] {
            set y [expr {$origin + $step * $row_height}]
            set offset [expr {fmod($y + $sram_height, 6.9)}]
            if {$offset >= 0.3 && $offset <= 1.6} {
                return $y
            }
        }
    }
    utl::error FLW 5 "no row near $target meets the SRAM edge rule"
}

proc geometry::box {x0 y0 x1 y1} {
    return [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
