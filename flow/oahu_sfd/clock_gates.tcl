# ============================================================================
# clock_gates.tcl : clock gates taken early from the sample tree
# ============================================================================

# The tree builder hangs each clock gate on a leaf of the sample tree, so every
# gated branch arrives one to three nanoseconds after the free registers. Each
# gate is fed instead from a trunk net that arrives its branch depth earlier,
# through a clkbuf_8 placed at the trunk buffer so that the trunk sees one
# input pin. Two passes correct the first estimate with the measured branch.

namespace eval clock_gates {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    variable buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
}

# Walk the tree below a net: trunk nets, gates and register pins by branch
proc clock_gates::walk {net branch} {
    variable trunk
    variable gates
    variable sinks
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *clkinv* $master]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {$branch eq "root" && ![string match clkgate_feed* [$inst getName]]} {
                lappend trunk [list [$output getNet] $inst]
            }
            walk [$output getNet] $branch
        } elseif {[string match *dlclkp* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend gates $inst
            walk [[$inst findITerm GCLK] getNet] [$inst getName]
        } elseif {![string match *sram* $master]} {
            lappend sinks($branch) "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

proc clock_gates::survey {} {
    variable block
    variable trunk {}
    variable gates {}
    variable sinks
    array unset sinks
    walk [$block findNet clk_sample] root
}

proc clock_gates::arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc clock_gates::mean_arrival {pins} {
    set sum   0.0
    set count 0
    foreach pin $pins {
        set value [arrival $pin]
        if {[string is double -strict $value]} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

proc clock_gates::distance {inst_a inst_b} {
    variable dbu
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

# Feed buffer of a gate: created on the first pass, moved on the second
proc clock_gates::feed {gate trunk_net trunk_buffer} {
    variable block
    variable buffer_master
    set name  "clkgate_feed_[string map {\\ {} [ _ ] _ . _} [$gate getName]]"
    set clock [$gate findITerm CLK]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $buffer_master $name]
        set net  [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        $clock disconnect
        $clock connect $net
    }
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $trunk_net
    lassign [$trunk_buffer getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_gates::balance {passes} {
    variable trunk
    variable gates
    variable sinks
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        survey
        set root_mean [mean_arrival $sinks(root)]
        puts [format "clock_gates: pass %d, free registers %d at %.3f ns" $pass [llength $sinks(root)] $root_mean]
        foreach gate $gates {
            set gate_name [$gate getName]
            set at_gate   [arrival "$gate_name/CLK"]
            set depth     [expr {[mean_arrival $sinks($gate_name)] - $at_gate}]
            set target    [expr {$root_mean - $depth}]
            set offset 0.35
            set feed [[[$gate findITerm CLK] getNet] getFirstOutput]
            if {$feed ne "NULL" && [string match clkgate_feed* [[$feed getInst] getName]]} {
                set feed_inst [$feed getInst]
                set source    [[$feed_inst findITerm A] getNet]
                set source_buffer [[$source getFirstOutput] getInst]
                set offset [expr {$at_gate - [arrival "[$source_buffer getName]/X"] \
                                  - 0.0005 * [distance $source_buffer $gate]}]
            }
            set best      {}
            set best_cost 1e9
            foreach entry $trunk {
                lassign $entry net buffer
                set at_trunk [arrival "[$buffer getName]/X"]
                set length   [distance $buffer $gate]
                set estimate [expr {$at_trunk + 0.0005 * $length + $offset}]
                set cost     [expr {abs($estimate - $target) + 0.0002 * $length}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $buffer $at_trunk $length $estimate]
                }
            }
            lassign $best net buffer at_trunk length estimate
            puts [format "clock_gates:   %-48s branch %.3f ns, wants %.3f, from %s (%.3f ns, %.0f um)" \
                      $gate_name $depth $target [$net getName] $at_trunk $length]
            feed $gate $net $buffer
        }
    }
    estimate_parasitics -placement
    survey
    puts [format "clock_gates: free registers at %.3f ns" [mean_arrival $sinks(root)]]
    foreach gate $gates {
        puts [format "clock_gates:   %-48s at %.3f ns" [$gate getName] [mean_arrival $sinks([$gate getName])]]
    }
}
