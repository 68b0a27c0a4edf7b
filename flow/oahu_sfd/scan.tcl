# ============================================================================
# scan.tcl : stitch scan chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock of a flop: follow its clock net back through gates and buffers to a port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match *lclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Domains
set sample_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match *sdfxtp* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
    switch -- $port {
        clk_sample { lappend sample_flops $entry }
        hclk       { lappend fabric_flops $entry }
        default    { utl::error FLW 4 "[$inst getName] is clocked by '$port', not by clk_sample or hclk" }
    }
}

# Order within a chain: 40 um bands from south to north, alternating direction.
proc snake {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {int($y / 40.0)}]
        lappend keyed [list [expr {$band % 2 ? -$x : $x}] $band $entry]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -real -index 0 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Chains 0 to 6 take the sample flops in equal vertical strips; chain 7 takes
# every fabric flop.
set chains {}
set sample_flops [lsort -real -index 1 $sample_flops]
set total [llength $sample_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $total / 7}]
    set last  [expr {($chain + 1) * $total / 7 - 1}]
    lappend chains [snake [lrange $sample_flops $first $last]]
}
lappend chains [snake $fabric_flops]

# A chain must not end on a synchronizer's first stage, since scan_out would
# then load it; the last other flop moves to the end instead.
set stitched {}
foreach members $chains {
    set insts {}
    foreach entry $members {
        lappend insts [lindex $entry 0]
    }
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $insts $index] getName]]} {
            set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
            break
        }
    }
    lappend stitched $insts
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set insts [lindex $stitched $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan_out is tied low in the RTL; its tie cell goes when nothing else uses it.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output connect $previous
    if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $tied
        }
    }
    puts $report [format "chain %d  clock %-10s  length %5d" $chain [expr {$chain < 7 ? "clk_sample" : "hclk"}] [llength $insts]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
