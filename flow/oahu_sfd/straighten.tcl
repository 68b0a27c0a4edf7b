# ============================================================================
# straighten.tcl : repeater chains that loop, laid straight after the repair
# ============================================================================
# The design repair on the global routes buffers a long net along its global
# route. Where that route detours, the chain of repeaters keeps the detour.
# On r25's global route, 36 chains of three or more single-load repeaters
# made hops more than twice the distance from their head to their end plus
# 300 um (61 mm of excess wire), none of them present before the repair.
# The worst path there, frame control's block_a to added_count (-0.999 ns),
# ran through one of them: wire943 at (1,725, 577) um with six buf_8 that
# went east to (2,387, 61), west along the die's south edge to (1,239, 42)
# and back north to loads at (1,210, 560) um, 2,990 um of hops for 845 um.
#
# Each such chain keeps its head, loses repeaters beyond one per
# STRAIGHTEN_SPACING um of the shortest path round the SRAMs from its head to
# its loads, and the rest are spread along that path. Only chains of plain
# buffers are touched, so no polarity changes, and nets with a port are left.

source $::env(FLOW_DIR)/clock_tree.tcl

namespace eval straighten {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

proc straighten::repeater {inst} {
    expr {[regexp {^(wire|max_length|split|rebuffer)} [$inst getName]]
          && [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]}
}

proc straighten::output {inst} {
    [$inst findITerm X] getNet
}

proc straighten::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc straighten::xy {inst} {
    $inst getLocation
}

# Chains: lists of repeaters, head first, each driving only the next
proc straighten::chains {} {
    variable block
    set chains {}
    foreach inst [$block getInsts] {
        if {![repeater $inst]} {
            continue
        }
        set in [[$inst findITerm A] getNet]
        if {$in eq "NULL"} {
            continue
        }
        set driver [$in getFirstOutput]
        if {$driver ne "NULL" && [repeater [$driver getInst]] && [llength [loads $in]] == 1} {
            continue
        }
        set chain [list $inst]
        set current $inst
        while {1} {
            set net [output $current]
            if {$net eq "NULL"} {
                break
            }
            set next [loads $net]
            if {[llength $next] != 1 || [llength [$net getBTerms]] > 0} {
                break
            }
            set cell [[lindex $next 0] getInst]
            if {![repeater $cell]} {
                break
            }
            lappend chain $cell
            set current $cell
        }
        if {[llength $chain] >= 3} {
            lappend chains $chain
        }
    }
    return $chains
}

proc straighten::hops {chain} {
    set total 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        lassign [xy $a] ax ay
        lassign [xy $b] bx by
        incr total [expr {abs($bx - $ax) + abs($by - $ay)}]
    }
    return $total
}

# Removes a repeater of a chain: its loads move to its input net.
proc straighten::drop {inst} {
    set in  [[$inst findITerm A] getNet]
    set out [output $inst]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

proc straighten::run {spacing} {
    variable dbu
    set boxes [clock_tree::obstacles]
    set straightened 0
    set dropped 0
    set before 0
    set after 0
    foreach chain [chains] {
        set tail [lindex $chain end]
        set ends [loads [output $tail]]
        if {[llength $ends] == 0 || [llength [[output $tail] getBTerms]] > 0} {
            continue
        }
        lassign [clock_tree::centre $ends] cx cy nx ny
        lassign [xy [lindex $chain 0]] hx hy
        lassign [clock_tree::route $hx $hy $nx $ny $boxes] length path
        set hop [hops $chain]
        if {$hop <= 2 * $length + 300 * $dbu} {
            continue
        }
        # One repeater per spacing of the path, the head included
        set keep [expr {max(1, int(ceil(double($length) / ($spacing * $dbu))))}]
        set kept $chain
        while {[llength $kept] > $keep} {
            drop [lindex $kept end]
            set kept [lrange $kept 0 end-1]
            incr dropped
        }
        set n [llength $kept]
        for {set i 1} {$i < $n} {incr i} {
            lassign [clock_tree::along $path [expr {$length * $i / $n}]] x y
            [lindex $kept $i] setLocation $x $y
            [lindex $kept $i] setPlacementStatus PLACED
        }
        incr straightened
        incr before $hop
        incr after $length
        utl::info FLW 60 [format "straighten: %s, %d repeaters, hops %.0f um, path %.0f um, %d kept" \
            [[lindex $chain 0] getName] [llength $chain] [expr {double($hop) / $dbu}] \
            [expr {double($length) / $dbu}] $n]
    }
    utl::info FLW 61 [format "straighten: %d chains laid along their paths, %d repeaters removed, hops %.0f um to %.0f um" \
        $straightened $dropped [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
    return $straightened
}
