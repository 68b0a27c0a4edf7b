# ============================================================================
# transport.tcl : transport registers placed at their loads
# ============================================================================
# A transport register takes its data from another register through buffers
# or inverters alone, so its input path has a whole cycle for wire. Placed by
# wirelength, such a register sits beside its source, and the wire to its
# loads falls into the next cycle, which carries logic. On r22's global
# route, u_detector.rail_i_s8[5][18] missed by 0.98 ns behind
# u_accumulator.y_positions[82], placed at (382, 483) um, whose data
# crossed the die through six repeaters (2.5 ns) to the detector's rail
# logic at (2,393, 991) um. Over r21's placed database the 96 y_positions
# registers stood 1,152 um from the centroid of their loads on average and
# 108 um from their sources.
#
# Each such register of the sample-domain units whose loads' centroid lies
# more than TRANSPORT_REACH um away is moved to that centroid, the buffers
# of its output tree are removed, and after legalisation repair_design
# buffers the new nets. Port registers, synchronizers and the host side
# stay where they are.
#
# The registers that TRANSPORT_LOGIC_GROUPS names move to their loads in the
# same way although logic feeds them: there the wire to the loads is the
# longer part of the path, and the logic before them stays where it is.

namespace eval transport {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

proc transport::flop {inst} {
    string match *df* [[$inst getMaster] getName]
}

proc transport::repeater {inst} {
    regexp {__(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc transport::output {inst} {
    foreach name {Q X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc transport::driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
            return $it
        }
    }
    return NULL
}

# The register behind D through repeaters only, or NULL
proc transport::source {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL"} {
        return NULL
    }
    set drv [driver $d]
    for {set k 0} {$k < 12 && $drv ne "NULL"} {incr k} {
        set cell [$drv getInst]
        if {[flop $cell]} {
            return $cell
        }
        if {![repeater $cell]} {
            return NULL
        }
        set drv [driver [$cell findITerm A]]
    }
    return NULL
}

# Loads of an output through repeaters, and the repeaters passed
proc transport::fanout {iterm {depth 0}} {
    set loads {}
    set repeaters {}
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return [list {} {} 1]
    }
    foreach it [$net getITerms] {
        if {$it eq $iterm || ![$it isInputSignal]} {
            continue
        }
        set cell [$it getInst]
        if {[repeater $cell] && $depth < 12} {
            lassign [fanout [output $cell] [expr {$depth + 1}]] more passed port
            if {$port} {
                return [list {} {} 1]
            }
            lappend loads {*}$more
            lappend repeaters $cell {*}$passed
        } else {
            lappend loads $cell
        }
    }
    return [list $loads $repeaters 0]
}

# Scan links
# scan.tcl stitched the chains by the registers' places at the placement, so
# a moved register's scan input and output would cross the die with it (in
# r23 the moved registers' links and inputs added 15% of wire). Each moved
# register therefore leaves its place in its chain (its successor takes the
# predecessor's output) and enters the same chain after the register of that
# chain nearest its new place, so every chain keeps its length and the
# report of scan.tcl stays true.
proc transport::scan_source {inst} {
    # The register or port whose output reaches SCD through repeaters
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        return NULL
    }
    set net [$scd getNet]
    for {set k 0} {$k < 12} {incr k} {
        if {[llength [$net getBTerms]] > 0} {
            return PORT
        }
        set drv NULL
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set drv $it
            }
        }
        if {$drv eq "NULL"} {
            return NULL
        }
        set cell [$drv getInst]
        if {[flop $cell]} {
            return $cell
        }
        if {![repeater $cell]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

proc transport::relink {moves} {
    variable block
    # Successor of each scan flop, and the chain of each
    set pred [dict create]
    set succ [dict create]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match *sdfxtp* [[$inst getMaster] getName]]} {
            continue
        }
        lappend flops $inst
        set p [scan_source $inst]
        dict set pred $inst $p
        if {$p ne "NULL" && $p ne "PORT"} {
            dict set succ $p $inst
        }
    }
    set chain [dict create]
    set index 0
    foreach inst $flops {
        if {[dict get $pred $inst] ne "PORT"} {
            continue
        }
        set x $inst
        while {$x ne ""} {
            dict set chain $x $index
            set x [expr {[dict exists $succ $x] ? [dict get $succ $x] : ""}]
        }
        incr index
    }
    set moving [dict create]
    foreach m $moves {
        dict set moving [lindex $m 0] 1
    }
    set relinked 0
    set kept {}
    foreach m $moves {
        lassign $m inst cx cy
        set p [dict get $pred $inst]
        if {$p eq "NULL" || $p eq "PORT" || ![dict exists $succ $inst] || ![dict exists $chain $inst]} {
            continue
        }
        set n [dict get $succ $inst]
        # Out of its place: the successor takes the predecessor's output
        [$n findITerm SCD] disconnect
        [$n findITerm SCD] connect [[$p findITerm Q] getNet]
        dict set pred $n $p
        dict set succ $p $n
        dict unset succ $inst
        # Into the same chain after its register nearest the new place that
        # has a successor and is not moving
        set best {}
        foreach f $flops {
            if {[dict exists $moving $f] || ![dict exists $succ $f] || ![dict exists $chain $f]
                    || [dict get $chain $f] != [dict get $chain $inst]} {
                continue
            }
            lassign [$f getLocation] fx fy
            set d [expr {abs($fx - $cx) + abs($fy - $cy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $f]
            }
        }
        if {$best eq ""} {
            utl::error FLW 53 "transport: no place in the chain of [$inst getName]"
        }
        set f [lindex $best 1]
        set g [dict get $succ $f]
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect [[$f findITerm Q] getNet]
        [$g findITerm SCD] disconnect
        [$g findITerm SCD] connect [[$inst findITerm Q] getNet]
        dict set pred $inst $f
        dict set succ $f $inst
        dict set pred $g $inst
        dict set succ $inst $g
        incr relinked
        lappend kept $m
    }
    utl::info FLW 54 "transport: $relinked moved registers relinked in their scan chains"
    return $kept
}

# Scan enable
# scan_enable_tree.tcl gave each register's SCE pin a leaf of the scan
# enable tree near its place at the placement. A moved register joins the
# leaf (scan_tree_1_*) nearest its new place that drives fewer than
# leaf_loads pins, so that no leaf net follows it across the die.
proc transport::scan_enable {moves {leaf_loads 24}} {
    variable block
    set leaves {}
    foreach net [$block getNets] {
        if {![string match scan_tree_1_*_net [$net getName]]} {
            continue
        }
        set buffer [$block findInst [regsub {_net$} [$net getName] {}]]
        if {$buffer eq "NULL"} {
            continue
        }
        lassign [$buffer getLocation] bx by
        lappend leaves [list $net $bx $by]
    }
    set joined 0
    foreach m $moves {
        lassign $m inst cx cy
        set sce [$inst findITerm SCE]
        if {$sce eq "NULL" || [$sce getNet] eq "NULL"} {
            continue
        }
        $sce disconnect
        set best {}
        foreach leaf $leaves {
            lassign $leaf net bx by
            set loads 0
            foreach it [$net getITerms] {
                if {[$it isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= $leaf_loads} {
                continue
            }
            set d [expr {abs($bx - $cx) + abs($by - $cy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $net]
            }
        }
        if {$best eq ""} {
            utl::error FLW 55 "transport: no scan enable leaf with room for [$inst getName]"
        }
        $sce connect [lindex $best 1]
        incr joined
    }
    utl::info FLW 56 "transport: $joined moved registers joined the scan enable leaf nearest their new place"
    return $joined
}

proc transport::place {reach {groups {}} {logic_groups {}}} {
    variable block
    variable dbu
    set moved {}
    foreach inst [$block getInsts] {
        if {![flop $inst] || ![regexp {^u_(accumulator|correlator|delay|detector|first_path|frame_ctrl)\.} [$inst getName]]
                || [string match *sync* [$inst getName]]} {
            continue
        }
        set logic [expr {$logic_groups ne "" && [regexp $logic_groups [$inst getName]]}]
        if {$groups ne "" && ![regexp $groups [$inst getName]] && !$logic} {
            continue
        }
        if {[$inst isFixed] || (!$logic && [source $inst] eq "NULL")} {
            continue
        }
        lassign [fanout [$inst findITerm Q]] loads repeaters port
        if {$port || [llength $loads] == 0} {
            continue
        }
        set sx 0.0
        set sy 0.0
        set n 0
        foreach load $loads {
            # The scan successor is not a load that the data serve
            if {[flop $load] && [$load findITerm SCD] ne "NULL" && [[$load findITerm SCD] getNet] ne "NULL"
                    && [lsearch -exact [lmap it [[[$load findITerm SCD] getNet] getITerms] { $it getInst }] $inst] >= 0} {
                continue
            }
            lassign [$load getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
        if {$n == 0} {
            continue
        }
        set cx [expr {int($sx / $n)}]
        set cy [expr {int($sy / $n)}]
        lassign [$inst getLocation] fx fy
        if {abs($cx - $fx) + abs($cy - $fy) <= $reach * $dbu} {
            continue
        }
        lappend moved [list $inst $cx $cy [expr {(abs($cx - $fx) + abs($cy - $fy)) / double($dbu)}]]
    }
    set moved [relink $moved]
    scan_enable $moved
    # Repeaters of the moved registers' output trees, after the relinking;
    # a repeater left without loads is taken out here
    set removable {}
    foreach m $moved {
        lassign [fanout [[lindex $m 0] findITerm Q]] loads repeaters port
        lappend removable {*}$repeaters
    }
    # By name: handles sort differently in every run, and the order decides
    # which repeaters of a chain fall idle here and which go to remove_buffers
    set by_name [dict create]
    foreach r $removable {
        dict set by_name [$r getName] $r
    }
    set idle 0
    set names {}
    foreach name [lsort [dict keys $by_name]] {
        set r [dict get $by_name $name]
        set out [output $r]
        set used 0
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            foreach it [[$out getNet] getITerms] {
                if {$it ne $out && [$it isInputSignal]} {
                    set used 1
                }
            }
        }
        if {!$used} {
            foreach it [$r getITerms] {
                if {[$it getNet] ne "NULL" && [[$it getMTerm] getSigType] eq "SIGNAL"} {
                    $it disconnect
                }
            }
            odb::dbInst_destroy $r
            incr idle
            continue
        }
        # Buffers only (remove_buffers takes no inverter), and by exact name
        if {[string match *__buf_* [[$r getMaster] getName]] && ![regexp {[][*?\\]} [$r getName]]} {
            lappend names [$r getName]
        }
    }
    set names [lsort -unique $names]
    set groups_moved [dict create]
    foreach m $moved {
        lassign $m inst cx cy distance
        $inst setLocation $cx $cy
        set group [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$_.*$} [$inst getName] {}] {}]
        dict lappend groups_moved $group $distance
    }
    dict for {group distances} $groups_moved {
        utl::info FLW 50 [format "transport: %-40s %4d registers moved %6.0f um on average" $group [llength $distances] \
            [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
    }
    utl::info FLW 51 [format "transport: %d registers moved, %d repeaters of their output trees removed, %d left idle and deleted" \
        [llength $moved] [llength $names] $idle]
    if {[llength $names] > 0} {
        set cells [get_cells $names]
        if {[llength $cells] != [llength $names]} {
            utl::error FLW 52 "transport: [llength $names] repeaters named, [llength $cells] found"
        }
        remove_buffers {*}$cells
    }
    detailed_placement
    estimate_parasitics -placement
    repair_design -verbose
    detailed_placement
    return [llength $moved]
}
