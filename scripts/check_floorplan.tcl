# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# ============================================================================

# Usage: ODB=placed.odb FLOORPLAN_ODB=2_floorplan.odb CONFIG=config.mk \
#        openroad -exit scripts/check_floorplan.tcl

set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/oahu_sfd/config.mk"}]
source [file join [file dirname $config_file] outline.tcl]
set failures 0

proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc microns {rect} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
                 [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

set width  $outline::die_width
set height $outline::die_height
set notch  [list $outline::notch_x $outline::notch_y $width $height]
set core   [list $outline::margin_x $outline::margin_y [expr {$width - $outline::margin_x}] [expr {$height - $outline::margin_y}]]
set l_core [expr {($width - 2 * $outline::margin_x) * ($height - 2 * $outline::margin_y)
                  - ($width - $outline::notch_x) * ($height - $outline::notch_y)}]

# ============================================================================
# Flow settings
# ============================================================================

set settings [open $config_file]
set text [read $settings]
close $settings
verdict [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*met4\s*$} $text] "signals route on met1 to met4 (MAX_ROUTING_LAYER)"
verdict [regexp -line {^export MIN_ROUTING_LAYER\s*=\s*met1\s*$} $text] "lowest signal layer met1 (MIN_ROUTING_LAYER)"
verdict [expr {abs($width / $height - 1.5) < 0.01}] "bounding box 3:2 wide ([format %.1f $width] x [format %.1f $height] um)"
verdict [expr {abs($outline::notch_x - 0.6 * $width) < 2.72 && abs($outline::notch_y - 0.55 * $height) < 2.72}] \
    "notch is the northeast 40% by 45% (corner at [format %.1f $outline::notch_x], [format %.1f $outline::notch_y])"

# ============================================================================
# Utilization at the floorplan
# ============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match FILL* $type] || [string match *SPACER* $type]} {
        continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization [expr {100.0 * $area / $l_core}]
verdict [expr {abs($utilization - $outline::utilization) <= 1.0}] \
    [format "utilization over the L core %.2f%% (cells, taps and macros %.0f um2 over %.0f um2; target 45 +- 1)" $utilization $area $l_core]

# ============================================================================
# Placed design
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

lassign [microns [$block getDieArea]] dx0 dy0 dx1 dy1
verdict [expr {$dx0 == 0 && $dy0 == 0 && abs($dx1 - $width) < 0.01 && abs($dy1 - $height) < 0.01}] "die equals the frozen outline"

# Notch keep-outs
set inside {}
foreach inst [$block getInsts] {
    if {[overlap [microns [$inst getBBox]] $notch]} {
        lappend inside [$inst getName]
    }
}
verdict [expr {[llength $inside] == 0}] "no instance in the notch ([llength $inside] found)"

set rows 0
foreach row [$block getRows] {
    if {[overlap [microns [$row getBBox]] $notch]} {
        incr rows
    }
}
verdict [expr {$rows == 0}] "no row in the notch ($rows found)"

set narrow 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < 14 * $dbu} {
        incr narrow
    }
}
verdict [expr {$narrow == 0}] "no row narrower than 14 um ($narrow found)"

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lassign $rect x0 y0 x1 y1
    if {$x0 <= $outline::notch_x + 1e-3 && $y0 <= $outline::notch_y + 1e-3 && $x1 >= $width - 1e-3 && $y1 >= $height - 1e-3} {
        lappend covered [[$box getTechLayer] getName]
    }
}
verdict [expr {[llength [lsort -unique $covered]] == 5}] "routing blockages over the notch on met1 to met5 ([lsort -unique $covered])"

set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlap [microns [$blockage getBBox]] $notch]} {
        lassign [microns [$blockage getBBox]] x0 y0 x1 y1
        if {$x0 <= $outline::notch_x && $y0 <= $outline::notch_y && $x1 >= $width && $y1 >= $height} {
            set hard 1
        }
    }
}
verdict $hard "hard placement blockage over the notch"

set grid 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlap [microns $wire] $notch]} {
                incr grid
            }
        }
    }
}
verdict [expr {$grid == 0}] "no power grid in the notch ($grid shapes found)"

# Pin sides
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [microns $box] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set misplaced {}
set ahb_low $height
set scan_high 0.0
set delay_west $width
foreach inst [$block getInsts] {
    if {[regexp {dly\d[./]u_macro$} [$inst getName]]} {
        set delay_west [expr {min($delay_west, [lindex [microns [$inst getBBox]] 0])}]
    }
}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shape [pin_box $bterm]
    if {$shape eq ""} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    lassign $shape box layer
    lappend layers $layer
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    if {[regexp {^(fe_|clk_sample$|rst_sample_n$)} $name]} {
        set ok [expr {abs($y1 - $outline::notch_y) < 0.01 && $cx > $outline::notch_x && $cx < $width}]
    } elseif {[regexp {^(tb_time|ts_|sfd_strobe$)} $name]} {
        set ok [expr {$y0 < 0.01 && $cx < $delay_west}]
    } elseif {[regexp {^(h[a-z]+|hclk)} $name]} {
        set ok [expr {$x0 < 0.01}]
        set ahb_low [expr {min($ahb_low, $cy)}]
    } elseif {[regexp {^(scan_|test_mode$)} $name]} {
        set ok [expr {$x0 < 0.01}]
        set scan_high [expr {max($scan_high, $cy)}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their edges ([llength $misplaced] off: [lrange $misplaced 0 5])"
verdict [expr {$scan_high < $ahb_low}] "scan pins south of the AHB pins ([format %.1f $scan_high] < [format %.1f $ahb_low])"
set high_layers {}
foreach layer [lsort -unique $layers] {
    if {$layer ni {met1 met2 met3 met4}} {
        lappend high_layers $layer
    }
}
verdict [expr {[llength $high_layers] == 0}] "pins on met1 to met4 ([lsort -unique $layers])"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        regexp {(cir\d|dly\d)[./]u_macro$} [$inst getName] -> role
        dict set macros $role $inst
    }
}
verdict [expr {[dict size $macros] == 9}] "nine SRAMs found by instance path ([lsort [dict keys $macros]])"
set north [expr {$height - $outline::margin_y}]
dict for {role inst} $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set problems {}
    if {[$inst getOrient] ne "R0"} { lappend problems "orientation [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    set row_offset [expr {fmod($y0 - $outline::margin_y + 1e-6, 2.72)}]
    if {$row_offset > 0.01} { lappend problems "off the row grid by $row_offset" }
    set top_offset [expr {fmod($y1, 6.9)}]
    if {$top_offset < 0.3 || $top_offset > 1.6} { lappend problems "top edge [format %.2f $top_offset] above the 6.9 um grid" }
    switch -glob -- $role {
        cir0 - cir1 - cir2 {
            if {$x1 > $outline::notch_x || abs($height - 60 - 2 * 397.5 - 160 - $y0) > 10} { lappend problems "not in the bottom bank row" }
        }
        cir3 - cir4 - cir5 {
            if {$x1 > $outline::notch_x || abs($height - $y1 - 60) > 10} { lappend problems "not 60 um below the north edge" }
        }
        dly0 {
            if {$x1 > $outline::notch_x || $y0 - $outline::margin_y < 14 || $y0 > 90} { lappend problems "not on the south edge of the west arm above a pin channel" }
        }
        dly1 - dly2 {
            if {$x0 < $outline::notch_x || $y0 - $outline::margin_y < 14 || $y0 > 90} { lappend problems "not on the south edge under the notch above a pin channel" }
        }
    }
    verdict [expr {[llength $problems] == 0}] "macro $role at [format "%.2f %.2f" $x0 $y0] R0 in its region [join $problems {, }]"
}

set clash 0
set roles [dict keys $macros]
foreach a $roles {
    foreach b $roles {
        if {$a < $b && [overlap [microns [[dict get $macros $a] getBBox]] [microns [[dict get $macros $b] getBBox]]]} {
            incr clash
        }
    }
}
verdict [expr {$clash == 0}] "macros do not overlap"

# Scan chains
# A chain may pass through plain, clock and hold (dlygate4sd) buffers.
proc chain_next {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $seen} { continue }
        lappend seen $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match *sdfxtp* [$master getName]]} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate4sd[123])_\d+$} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return ""
}

proc chain_output {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $seen} { continue }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate4sd[123])_\d+$} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return ""
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match *lclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set lengths {}
set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match *sdfxtp* [[$inst getMaster] getName]]} { incr scan_flops }
}
set report {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set expected [expr {$chain < 7 ? "clk_sample" : "hclk"}]
    set length 0
    set wrong 0
    set last ""
    set output ""
    set inst [chain_next [$port getNet]]
    while {$inst ne "" && $length <= $scan_flops} {
        incr length
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $expected} { incr wrong }
        set last $inst
        set q [[$inst findITerm Q] getNet]
        set output [chain_output $q]
        if {$output ne ""} { break }
        set inst [chain_next $q]
    }
    lappend lengths $length
    incr chained $length
    lappend report [format "chain %d  %-10s  length %5d" $chain $expected $length]
    verdict [expr {$output eq "scan_out\[$chain\]" && $wrong == 0}] \
        "chain $chain from scan_in\[$chain\] to $output, $length flops, all on $expected"
    verdict [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
}
puts [join $report \n]

set fabric 0
foreach inst [$block getInsts] {
    if {[string match *sdfxtp* [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq "hclk"} {
        incr fabric
    }
}
verdict [expr {[lindex $lengths 7] == $fabric}] "chain 7 holds every hclk flop ([lindex $lengths 7] of $fabric)"
verdict [expr {$chained == $scan_flops}] "every scan flop is on a chain ($chained of $scan_flops)"
set sample [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$sample]
set shortest [tcl::mathfunc::min {*}$sample]
verdict [expr {$shortest > 0 && ($longest - $shortest) <= 0.1 * $shortest}] \
    "clk_sample chains balanced within 10% (shortest $shortest, longest $longest)"

puts [expr {$failures ? "check_floorplan: $failures FAILED" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
