# ============================================================================
# sram_pins.tcl : SRAM pin registers fixed beside their pins
# ============================================================================

# Each SRAM signal pin gets its register on the pin's side before global
# placement: the register that drives an input pin alone, and the read-data
# mux with its flop on dout1. The placer left them up to 800 um away (u_dly1 dout1[15] saw
# 125.9 fF against 27.56 fF, u_cir3 din0[0] 1.415 ns of slew). A cell on
# pins of two SRAMs (a shared bank address) goes to the mean of its pins.
# The cells are fixed through global placement and tagged, and
# sram_release.tcl frees them for repair and legalization.

namespace eval sram_pins {
    variable block  [ord::get_db_block]
    variable dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    variable site   [expr {round(0.46 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    variable height [expr {round(2.72 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    # Distance from the SRAM edge to the first row searched, beyond the 6 um halo
    variable clearance [expr {round(7.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    variable base
    variable fixed
    variable targets
    variable gaps
    array set targets {}
    array set gaps {}
}

proc sram_pins::box {object} {
    set bbox [$object getBBox]
    list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}

# Pin point pushed out of the macro on the pin's side
proc sram_pins::outside {inst iterm} {
    variable clearance
    variable height
    lassign [box $inst] mx0 my0 mx1 my1
    lassign [$iterm getAvgXY] found x y
    set sides [list [list [expr {$y - $my0}] south] [list [expr {$my1 - $y}] north] \
                    [list [expr {$x - $mx0}] west]  [list [expr {$mx1 - $x}] east]]
    switch [lindex [lsort -integer -index 0 $sides] 0 1] {
        south { return [list $x [expr {$my0 - $clearance - $height}]] }
        north { return [list $x [expr {$my1 + $clearance}]] }
        west  { return [list [expr {$mx0 - $clearance}] $y] }
        east  { return [list [expr {$mx1 + $clearance}] $y] }
    }
}

proc sram_pins::movable {inst} {
    set master [[$inst getMaster] getName]
    expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match *sram* $master]}
}

# A driver is a pin register if it is a flop whose output reaches only SRAM
# pins and scan inputs. Gates ahead of a pin (the CIR write-data muxes) and
# registers with other loads stay with their logic: fixing the write-data
# muxes at the banks dragged the accumulator's adders across the hub, and
# the placed setup fell from -0.16 to -5.95 ns.
proc sram_pins::pin_register {driver} {
    set inst [$driver getInst]
    if {![string match *df* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [[$driver getNet] getITerms] {
        if {$load eq $driver || ![$load isInputSignal]} {
            continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {![string match *sram* $master] && [[$load getMTerm] getName] ne "SCD"} {
            return 0
        }
    }
    return 1
}

# Pin cells of every SRAM, with their target points
proc sram_pins::collect {} {
    variable block
    variable targets
    foreach inst [$block getInsts] {
        if {![string match *sram* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net  [$iterm getNet]
            set name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [string match clk* $name] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set point [outside $inst $iterm]
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [movable [$driver getInst]] && [pin_register $driver]} {
                    lappend targets([$driver getInst]) $point
                }
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || ![movable $cell]} {
                    continue
                }
                lappend targets($cell) $point
                # The read-data mux feeds the pin register
                set output [$cell findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
                    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                        lappend targets([[lindex $loads 0] getInst]) $point
                    }
                }
            }
        }
    }
}

# Fixed cells by row level, to cut the rows into free intervals
proc sram_pins::survey_fixed {} {
    variable block
    variable height
    variable fixed
    array set fixed {}
    set base [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        lassign [box $inst] x0 y0 x1 y1
        set first [expr {int(floor(double($y0 - $base) / $height))}]
        set last  [expr {int(ceil(double($y1 - $base) / $height)) - 1}]
        for {set level $first} {$level <= $last} {incr level} {
            lappend fixed($level) [list $x0 $x1]
        }
    }
    return $base
}

# Free intervals of one row: its sites less the fixed cells on it
proc sram_pins::row_gaps {row} {
    variable gaps
    variable fixed
    variable height
    variable base
    if {[info exists gaps($row)]} {
        return $gaps($row)
    }
    lassign [box $row] x0 y0 x1 y1
    set level [expr {($y0 - $base) / $height}]
    set taken {}
    if {[info exists fixed($level)]} {
        foreach span $fixed($level) {
            lassign $span a b
            if {$b > $x0 && $a < $x1} {
                lappend taken $span
            }
        }
    }
    set free {}
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span a b
        if {$a > $start} {
            lappend free [list $start $a]
        }
        set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
        lappend free [list $start $x1]
    }
    set gaps($row) $free
    return $free
}

# Nearest free slot of width w (site-aligned) to x in a row, or {}
proc sram_pins::slot {row x width} {
    variable site
    set origin [lindex [$row getOrigin] 0]
    set best {}
    foreach gap [row_gaps $row] {
        lassign $gap a b
        if {$b - $a < $width} {
            continue
        }
        set position [expr {min(max($x, $a), $b - $width)}]
        set position [expr {$origin + (($position - $origin) / $site) * $site}]
        if {$position < $a} {
            incr position $site
        }
        if {$position + $width > $b} {
            continue
        }
        if {$best eq "" || abs($position - $x) < abs([lindex $best 0] - $x)} {
            set best [list $position $gap]
        }
    }
    return $best
}

proc sram_pins::take {row gap from to} {
    variable gaps
    set index [lsearch -exact $gaps($row) $gap]
    lassign $gap a b
    set pieces {}
    if {$from > $a} {
        lappend pieces [list $a $from]
    }
    if {$to < $b} {
        lappend pieces [list $to $b]
    }
    set gaps($row) [lreplace $gaps($row) $index $index {*}$pieces]
}

proc sram_pins::place {} {
    variable block
    variable targets
    variable site
    variable dbu
    # Rows by their y, searched within 80 um of the target
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [lindex [$row getOrigin] 1] $row]
    }
    set window [expr {80 * $dbu}]
    set order {}
    foreach cell [array names targets] {
        set sx 0
        set sy 0
        foreach point $targets($cell) {
            lassign $point x y
            incr sx $x
            incr sy $y
        }
        set count [llength $targets($cell)]
        lappend order [list [expr {$sx / $count}] [expr {$sy / $count}] $cell [$cell getName]]
    }
    set placed 0
    set worst 0
    # The array is keyed by object handles, whose order changes from run to
    # run, so ties are broken by y and then by name to repeat placements.
    set order [lsort -integer -index 1 [lsort -index 3 $order]]
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry x y cell
        set master [$cell getMaster]
        set pad    [expr {[string match *conb* [$master getName]] ? $site : 0}]
        set width  [expr {[$master getWidth] + 2 * $pad}]
        set best {}
        foreach pair $rows {
            lassign $pair row_y row
            if {abs($row_y - $y) > $window} {
                continue
            }
            set found [slot $row [expr {$x - $width / 2}] $width]
            if {$found eq ""} {
                continue
            }
            set cost [expr {abs([lindex $found 0] + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row {*}$found]
            }
        }
        if {$best eq ""} {
            utl::error FLW 21 "no free site within 80 um for SRAM pin cell [$cell getName]"
        }
        lassign $best cost row position gap
        take $row $gap $position [expr {$position + $width}]
        $cell setOrient [$row getOrient]
        $cell setLocation [expr {$position + $pad}] [lindex [$row getOrigin] 1]
        $cell setPlacementStatus FIRM
        odb::dbBoolProperty_create $cell sram_pin 1
        set worst [expr {max($worst, $cost)}]
        incr placed
    }
    utl::info FLW 22 [format "fixed %d SRAM pin cells, at most %.1f um from their target" $placed [expr {double($worst) / $dbu}]]
}

set sram_pins::base [sram_pins::survey_fixed]
sram_pins::collect
sram_pins::place
