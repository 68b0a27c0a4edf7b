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

proc transport::place {reach} {
    variable block
    variable dbu
    set moved {}
    set removable {}
    foreach inst [$block getInsts] {
        if {![flop $inst] || ![regexp {^u_(accumulator|correlator|delay|detector|first_path|frame_ctrl)\.} [$inst getName]]
                || [string match *sync* [$inst getName]]} {
            continue
        }
        if {[$inst isFixed] || [source $inst] eq "NULL"} {
            continue
        }
        lassign [fanout [$inst findITerm Q]] loads repeaters port
        if {$port || [llength $loads] == 0} {
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach load $loads {
            lassign [$load getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {int($sx / [llength $loads])}]
        set cy [expr {int($sy / [llength $loads])}]
        lassign [$inst getLocation] fx fy
        if {abs($cx - $fx) + abs($cy - $fy) <= $reach * $dbu} {
            continue
        }
        lappend moved [list $inst $cx $cy [expr {(abs($cx - $fx) + abs($cy - $fy)) / double($dbu)}]]
        lappend removable {*}$repeaters
    }
    # Buffers only (remove_buffers takes no inverter), and by exact name
    set names {}
    foreach r [lsort -unique $removable] {
        if {[string match *__buf_* [[$r getMaster] getName]] && ![regexp {[][*?\\]} [$r getName]]} {
            lappend names [$r getName]
        }
    }
    set names [lsort -unique $names]
    set groups [dict create]
    foreach m $moved {
        lassign $m inst cx cy distance
        $inst setLocation $cx $cy
        set group [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$_.*$} [$inst getName] {}] {}]
        dict lappend groups $group $distance
    }
    dict for {group distances} $groups {
        utl::info FLW 50 [format "transport: %-40s %4d registers moved %6.0f um on average" $group [llength $distances] \
            [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
    }
    utl::info FLW 51 [format "transport: %d registers moved, %d repeaters of their output trees removed" [llength $moved] [llength $names]]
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
