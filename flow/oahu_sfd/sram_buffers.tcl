# ============================================================================
# sram_buffers.tcl : buffers at the SRAM pins
# ============================================================================

# An SRAM pin whose net reaches more than 30 um from it gets a buf_4 just
# outside the macro on the pin's side: ahead of an input pin, so that the
# long wire ends at a cell input, and after dout1, whose Liberty limit is
# 27.56 fF. In r12 u_dly1 dout1[15] drove 125.9 fF and u_cir3 din0[0] saw
# 1.415 ns, and neither repair touched them.
namespace eval sram_buffers {
    variable block  [ord::get_db_block]
    variable dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    variable master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
}

proc sram_buffers::reach {net iterm} {
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        lassign [[$other getInst] getLocation] ox oy
        set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
    }
    return $far
}

proc sram_buffers::insert {} {
    variable block
    variable dbu
    variable master
    set added 0
    foreach inst [$block getInsts] {
        if {![string match *sram* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net  [$iterm getNet]
            set name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [string match clk* $name] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[reach $net $iterm] <= 30 * $dbu} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set sides [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 10 * $dbu}]] \
                            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 7 * $dbu}]] \
                            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 10 * $dbu}] $y] \
                            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 7 * $dbu}] $y]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
            set label "sram_pin_[string map {\\ {} [ _ ] _ . _} [$inst getName]]_[string map {[ _ ] {}} $name]"
            set buffer [odb::dbInst_create $block $master $label]
            set stub [odb::dbNet_create $block "${label}_net"]
            $iterm disconnect
            $iterm connect $stub
            if {[$iterm isInputSignal]} {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $stub
            } else {
                [$buffer findITerm A] connect $stub
                [$buffer findITerm X] connect $net
            }
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    utl::info FLW 24 "SRAM pins with a buffer of their own: $added"
}

sram_buffers::insert
detailed_placement
