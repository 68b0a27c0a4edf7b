# ============================================================================
# clock_tree.tcl : clock gates, leaves and SRAM clocks placed at their loads
# ============================================================================

namespace eval clock_tree {
    variable block  [ord::get_db_block]
    variable dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    variable buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
}

proc clock_tree::output_of {inst} {
    foreach name {X GCLK Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_tree::loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Location of the load nearest the loads' centre, which is legal ground even
# where the centre falls on an SRAM between two groups of loads
proc clock_tree::centre {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set best {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    list [expr {int($cx)}] [expr {int($cy)}] [lindex $best 1] [lindex $best 2]
}

proc clock_tree::spread {loads} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Clock gates cloned at their registers
# The placer puts each gate by its enable logic, and the builder then grows
# the gated subtree from there: clk_stage2's gate stood 560 um from most of
# its registers in r12, its branches ran 2 to 3.5 ns deep, and feeding them
# early from the trunk left long feed nets. Each gate's registers are split
# by halving along the longer side into groups of at most LIMIT within
# 80 um, and each group gets a gate of its own (sdlclkp_4) at its centre,
# with the same enable and test enable. The gates are then leaves of one
# tree.
proc clock_tree::groups {loads limit} {
    variable dbu
    if {[llength $loads] <= $limit && ([llength $loads] == 1 || [spread $loads] <= 80 * $dbu)} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap load $loads { list $load [lindex [[$load getInst] getLocation] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    concat [groups [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }] $limit] \
           [groups [lmap pair [lrange $sorted $half end] { lindex $pair 0 }] $limit]
}

proc clock_tree::clone_gates {limit} {
    variable block
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set loads  [loads [$output getNet] $output]
        if {[llength $loads] == 0} {
            continue
        }
        $gate swapMaster $master
        set parts [groups $loads $limit]
        set index 0
        foreach part $parts {
            if {$index == 0} {
                set cell $gate
            } else {
                set name "[$gate getName]_clone_$index"
                set cell [odb::dbInst_create $block $master $name]
                foreach pin {CLK GATE SCE} {
                    [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "${name}_gclk"]
                $net setSigType CLOCK
                [$cell findITerm GCLK] connect $net
                foreach load $part {
                    $load disconnect
                    $load connect $net
                }
                incr clones
            }
            lassign [centre $part] cx cy x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr index
        }
        utl::info FLW 31 [format "clock gate %s: %d registers, %d gates" [$gate getName] [llength $loads] [llength $parts]]
    }
    detailed_placement
    return $clones
}

# Gated branches flattened
# The builder grows a two-level tree under each gate and hangs the gate on a
# leaf, which put the gated registers 0.85 ns behind the free ones on r12's
# placement. A gate's group is small enough to drive directly, which leaves
# them 0.47 ns behind. Feeding the gates from the net ahead of their leaf
# buffers took that back but loaded those nets to 0.95 ns of slew.
proc clock_tree::below {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [below [[$inst findITerm X] getNet]] more deeper
            lappend sinks {*}$more
            lappend buffers {*}$deeper
        } else {
            lappend sinks $iterm
        }
    }
    list $sinks $buffers
}

proc clock_tree::remove {inst} {
    set output [output_of $inst]
    set net [$output getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc clock_tree::flatten_gates {} {
    variable block
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set gclk [[$inst findITerm GCLK] getNet]
        lassign [below $gclk] sinks buffers
        foreach sink $sinks {
            if {[$sink getNet] ne $gclk} {
                $sink disconnect
                $sink connect $gclk
            }
        }
        foreach buffer $buffers {
            remove $buffer
            incr removed
        }
    }
    utl::info FLW 35 "gated branches: $removed buffers removed"
}

# SRAM clock pins
# The builder hangs the SRAMs in pairs on buffers up to 200 um away, which
# left clk1 of u_cir3 at 1.09 ns of slew at ss in r12. Each clock pin gets a
# clkbuf_8 of its own, outside the macro beside the pin.
proc clock_tree::sram_clocks {} {
    variable block
    variable buffer
    variable dbu
    set added 0
    foreach inst [$block getInsts] {
        if {![string match *sram* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            set net   [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set clearance [expr {8 * $dbu}]
            set sides [list [list [expr {$y - [$box yMin]}] 0 [expr {[$box yMin] - $clearance - 2720}]] \
                            [list [expr {[$box yMax] - $y}] 0 [expr {[$box yMax] + $clearance}]]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance dx ty
            set name "clk_sram_[string map {\\ {} [ _ ] _ . _} [$inst getName]]_$pin"
            set cell [odb::dbInst_create $block $buffer $name]
            set leaf [odb::dbNet_create $block "${name}_net"]
            $leaf setSigType CLOCK
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $leaf
            $iterm disconnect
            $iterm connect $leaf
            $cell setLocation [expr {$x - 2000}] $ty
            $cell setPlacementStatus PLACED
            incr added
        }
    }
    utl::info FLW 33 "SRAM clock pins with a buffer of their own: $added"
    return $added
}
