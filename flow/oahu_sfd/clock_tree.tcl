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
# tree. The SRAM read registers are grouped apart from the gate's other
# registers, so that each clone drives read registers only or none: on r15,
# 111 of the 192 bank read registers shared a clone with the tap-data
# registers beside them (flop_s6_data), the read lead (graft_far) passed
# those clones over, and the registers were clocked 0.3 ns after the median
# register instead of ahead of it.
proc clock_tree::groups {loads limit {reach 80}} {
    variable dbu
    if {[llength $loads] == 0} {
        return {}
    }
    if {[llength $loads] <= $limit && ([llength $loads] == 1 || [spread $loads] <= $reach * $dbu)} {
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
    concat [groups [lmap pair [lrange $sorted 0 [expr {$half - 1}]] { lindex $pair 0 }] $limit $reach] \
           [groups [lmap pair [lrange $sorted $half end] { lindex $pair 0 }] $limit $reach]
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
    set reads [dict create]
    foreach reg [read_registers] {
        dict set reads [$reg getName] 1
    }
    set clones 0
    set read_parts 0
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set loads  [loads [$output getNet] $output]
        if {[llength $loads] == 0} {
            continue
        }
        $gate swapMaster $master
        set read_loads {}
        set other_loads {}
        foreach load $loads {
            if {[dict exists $reads [[$load getInst] getName]]} {
                lappend read_loads $load
            } else {
                lappend other_loads $load
            }
        }
        set read_groups [groups $read_loads $limit]
        incr read_parts [llength $read_groups]
        set parts [concat $read_groups [groups $other_loads $limit]]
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
        utl::info FLW 31 [format "clock gate %s: %d registers, %d gates, %d of them for %d SRAM read registers" \
            [$gate getName] [llength $loads] [llength $parts] [llength $read_groups] [llength $read_loads]]
    }
    utl::info FLW 43 [format "SRAM read registers: %d, on %d gate clones of their own" [dict size $reads] $read_parts]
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

# Far leaves grafted onto trunks of their own
# The builder's H-tree has few taps over the SRAM rows of the west arm, and
# it hangs the leaves of the registers at the SRAM pins (the strip along the
# north edge, the channels between the banks) on level-7 buffers south of the
# rows: on r13 17 such nets ran 750 to 1,280 um, the bank read-data
# registers' clock came 2.6 ns after their capture registers' at sign-off,
# and 561 of the 661 failing setup endpoints started there. Each leaf input
# (leaf buffer, gate, register or SRAM clock buffer) more than FAR um from
# its tree driver is taken off that net; the far inputs are grouped (at most
# 6 within 250 um), and each group gets a chain of clkbuf_8 stages, at most
# SEGMENT um apart, along a path round the SRAMs, from the tree buffer whose
# arrival plus the chain's delay comes nearest the median arrival of the
# other inputs of the same kind. Two more passes rebuild each chain whose
# arrival misses that median by more than 0.15 ns, with the stage delay that
# the first pass measured for it.
namespace eval clock_tree {
    variable grafts {}
}

proc clock_tree::tree_buffer {inst} {
    regexp {^clkbuf_[0-9]+_[0-9_]+_clk_sample$} [$inst getName]
}

proc clock_tree::arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}

proc clock_tree::median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Obstacles: SRAM boxes with a margin, and the notch
proc clock_tree::obstacles {} {
    variable block
    variable dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[string match *sram* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] - 5 * $dbu}] \
                                [expr {[$box xMax] + 5 * $dbu}] [expr {[$box yMax] + 5 * $dbu}]]
        }
    }
    set core [$block getCoreArea]
    set rows [$block getRows]
    # The notch: the part of the core box with no rows at its northeast corner
    set top 0
    set right 0
    foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox yMax] > $top} { set top [$rbox yMax] }
        if {[$rbox xMax] > $right} { set right [$rbox xMax] }
    }
    set notch_x 0
    set notch_y 0
    foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox yMax] == $top && [$rbox xMax] > $notch_x} { set notch_x [$rbox xMax] }
        if {[$rbox xMax] == $right && [$rbox yMax] > $notch_y} { set notch_y [$rbox yMax] }
    }
    if {$notch_x < $right && $notch_y < $top} {
        lappend boxes [list $notch_x $notch_y [expr {$right + 100 * $dbu}] [expr {$top + 100 * $dbu}]]
    }
    return $boxes
}

proc clock_tree::crosses {x0 y0 x1 y1 boxes} {
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$hx > $bx0 && $lx < $bx1 && $hy > $by0 && $ly < $by1} {
            return 1
        }
    }
    return 0
}

proc clock_tree::length {points} {
    set total 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $total
}

# Shortest Manhattan path of up to three legs that crosses no obstacle
proc clock_tree::route {sx sy gx gy boxes} {
    variable dbu
    set candidates [list [list [list $sx $sy] [list $gx $sy] [list $gx $gy]] \
                         [list [list $sx $sy] [list $sx $gy] [list $gx $gy]]]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        foreach x [list [expr {$bx0 - 20 * $dbu}] [expr {$bx1 + 20 * $dbu}]] {
            lappend candidates [list [list $sx $sy] [list $x $sy] [list $x $gy] [list $gx $gy]]
        }
        foreach y [list [expr {$by0 - 20 * $dbu}] [expr {$by1 + 20 * $dbu}]] {
            lappend candidates [list [list $sx $sy] [list $sx $y] [list $gx $y] [list $gx $gy]]
        }
    }
    set best {}
    foreach path $candidates {
        set clear 1
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            if {[crosses {*}$a {*}$b $boxes]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set len [length $path]
        if {$best eq "" || $len < [lindex $best 0]} {
            set best [list $len $path]
        }
    }
    if {$best eq ""} {
        set path [lindex $candidates 0]
        return [list [length $path] $path]
    }
    return $best
}

# Point at distance d along a path
proc clock_tree::along {path d} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$d <= $leg} {
            if {$leg == 0} {
                return [list $ax $ay]
            }
            set f [expr {double($d) / $leg}]
            return [list [expr {int($ax + $f * ($bx - $ax))}] [expr {int($ay + $f * ($by - $ay))}]]
        }
        set d [expr {$d - $leg}]
    }
    return [lindex $path end]
}

proc clock_tree::build_chain {name source_net loads path stages} {
    variable block
    variable buffer
    set len [length $path]
    set net $source_net
    set cells {}
    for {set k 0} {$k < $stages} {incr k} {
        lassign [along $path [expr {$len * $k / $stages}]] x y
        set cell [odb::dbInst_create $block $buffer "${name}_$k"]
        set out [odb::dbNet_create $block "${name}_${k}_net"]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set net $out
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $cells
}

proc clock_tree::unbuild_chain {cells loads} {
    set first [[lindex $cells 0] findITerm A]
    set source [$first getNet]
    foreach load $loads {
        $load disconnect
        $load connect $source
    }
    foreach cell [lreverse $cells] {
        remove $cell
    }
    return $source
}

proc clock_tree::kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        return leaf
    }
    if {[string match clk_sram_* [$inst getName]]} {
        return sram
    }
    return $master
}

# Whether a flop's output reaches a port through buffers alone
proc clock_tree::drives_port {inst {depth 30}} {
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
        set output [output_of $inst]
    }
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach load [$net getITerms] {
        if {$load ne $output && [$load isInputSignal]
                && [string match *buf* [[[$load getInst] getMaster] getName]]
                && [drives_port [$load getInst] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# SRAM read registers: flops fed by an SRAM output, directly or through the
# one cell (the read-data mux) between. A read register that ends a scan chain
# drives the chain's output port and stays on the median clock: on r16 two
# such registers, 0.9 ns ahead, broke the port-register skew at ss and tt.
proc clock_tree::read_registers {} {
    variable block
    set regs [dict create]
    foreach inst [$block getInsts] {
        if {![string match *sram* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                if {[string match *df* [[$cell getMaster] getName]]} {
                    if {![drives_port $cell]} {
                        dict set regs [$cell getName] $cell
                    }
                    continue
                }
                set output [output_of $cell]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach next [[$output getNet] getITerms] {
                    if {$next ne $output && [[$next getMTerm] getName] eq "D" \
                            && [string match *df* [[[$next getInst] getMaster] getName]]
                            && ![drives_port [$next getInst]]} {
                        dict set regs [[$next getInst] getName] [$next getInst]
                    }
                }
            }
        }
    }
    return [dict values $regs]
}

# Clock inputs (a gate's CLK or a leaf buffer's A) whose registers are all
# SRAM read registers
proc clock_tree::read_clock_inputs {} {
    set reads [dict create]
    foreach reg [read_registers] {
        dict set reads [$reg getName] 1
    }
    set inputs [dict create]
    foreach name [dict keys $reads] {
        set reg [[ord::get_db_block] findInst $name]
        set net [[$reg findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL" || [dict exists $inputs [$cell getName]]} {
            continue
        }
        set all 1
        foreach load [loads $net $driver] {
            if {[string match *df* [[[$load getInst] getMaster] getName]] && ![dict exists $reads [[$load getInst] getName]]} {
                set all 0
                break
            }
        }
        if {$all} {
            dict set inputs [$cell getName] $input
        }
    }
    return [dict values $inputs]
}

# Graft sources
# A chain hung on a tree buffer loads it: on r21, 27 chain heads on
# clkbuf_1_0_0_clk_sample took its load from 2 inputs to 29 (0.267 pF at
# routing), its delay to 0.92 ns against 0.66 for its twin branch, and every
# register below it 0.65 ns behind those of the other half at ss. Each chain
# therefore starts from a twin of its source buffer: a clkbuf_8 beside it on
# the same input net, which drives the chains alone and leaves the tree's own
# loads as the builder balanced them.
proc clock_tree::source_net {inst} {
    variable block
    variable buffer
    set name "[$inst getName]_graft_src"
    set twin [$block findInst $name]
    if {$twin eq "NULL"} {
        set twin [odb::dbInst_create $block $buffer $name]
        set out [odb::dbNet_create $block "${name}_net"]
        $out setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $out
        lassign [$inst getLocation] x y
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
    }
    return [[$twin findITerm X] getNet]
}

proc clock_tree::graft_far {far segment {lead 0.0} {lag 0.0}} {
    variable block
    variable dbu
    variable grafts
    estimate_parasitics -placement
    set far_dbu [expr {$far * $dbu}]
    # Tree buffers, their output arrivals, and the far and near leaf inputs
    set sources {}
    set far_loads {}
    array set near {}
    foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] bx by
        lappend sources [list $inst [arrival $output] $bx $by]
        foreach load [loads $net $output] {
            if {[tree_buffer [$load getInst]]} {
                continue
            }
            lassign [[$load getInst] getLocation] lx ly
            if {abs($lx - $bx) + abs($ly - $by) > $far_dbu} {
                lappend far_loads $load
            } else {
                set a [arrival $load]
                if {$a ne ""} {
                    lappend near([kind $load]) $a
                }
            }
        }
    }
    array set target {}
    foreach k [array names near] {
        set target($k) [median $near($k)]
    }
    utl::info FLW 36 [format "clock tree: %d leaf inputs over %d um from their tree driver; median arrival of the others: %s" \
        [llength $far_loads] $far [join [lmap k [lsort [array names target]] { format "%s %.3f" $k $target($k) }] ", "]]
    # SRAM read registers ahead
    # Their read path (SRAM clock to read data) had 3.87 ns to spare at global
    # route in r14's trial, while the paths they launch were the worst, so
    # with LEAD their clock inputs are grafted to arrive LEAD ns before the
    # median of their kind.
    set lead_loads {}
    if {$lead > 0} {
        set lead_loads [read_clock_inputs]
        set keep {}
        foreach load $far_loads {
            if {[lsearch -exact $lead_loads $load] < 0} {
                lappend keep $load
            }
        }
        set far_loads $keep
        utl::info FLW 42 [format "clock inputs of SRAM read registers set %.2f ns ahead: %d" $lead [llength $lead_loads]]
    }
    # SRAM write clocks behind
    # Port 0 only writes, so its clock (clk0) times only the write inputs. On
    # r16's global route u_cir3's clk0 came 0.5 ns before its read registers
    # and 0.8 ns before the median SRAM clock, and its write data missed by
    # 1.6 ns. With LAG each clk0 buffer is grafted to arrive LAG ns after
    # the median SRAM clock; hold repair pads the short write paths.
    set lag_loads {}
    if {$lag > 0} {
        foreach inst [$block getInsts] {
            if {[string match clk_sram_*_clk0 [$inst getName]]} {
                lappend lag_loads [$inst findITerm A]
            }
        }
        set lag_loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $lag_loads]
        set keep {}
        foreach load $far_loads {
            if {[lsearch -exact $lag_loads $load] < 0} {
                lappend keep $load
            }
        }
        set far_loads $keep
        utl::info FLW 44 [format "SRAM write clocks set %.2f ns behind: %d" $lag [llength $lag_loads]]
    }
    if {[llength $far_loads] == 0 && [llength $lead_loads] == 0 && [llength $lag_loads] == 0} {
        return 0
    }
    set boxes [obstacles]
    set parts [groups $far_loads 6 250]
    set grafts {}
    set index 0
    foreach part $parts {
        set k [kind [lindex $part 0]]
        set goal [expr {[info exists target($k)] ? $target($k) : [median [concat {*}[lmap t [array names near] { set near($t) }]]]}]
        lassign [centre $part] cx cy gx gy
        lappend grafts [dict create name "clk_graft_$index" loads $part goal $goal gx $gx gy $gy stage 0.30 cells {}]
        incr index
    }
    foreach part [groups $lead_loads 6 250] {
        set k [kind [lindex $part 0]]
        set goal [expr {([info exists target($k)] ? $target($k) : $target(leaf)) - $lead}]
        lassign [centre $part] cx cy gx gy
        lappend grafts [dict create name "clk_graft_$index" loads $part goal $goal gx $gx gy $gy stage 0.30 cells {}]
        incr index
    }
    foreach load $lag_loads {
        set goal [expr {([info exists target(sram)] ? $target(sram) : $target(leaf)) + $lag}]
        lassign [centre [list $load]] cx cy gx gy
        lappend grafts [dict create name "clk_graft_$index" loads [list $load] goal $goal gx $gx gy $gy stage 0.30 cells {}]
        incr index
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set rebuilt 0
        set updated {}
        foreach graft $grafts {
            set stage [dict get $graft stage]
            if {[llength [dict get $graft cells]] > 0} {
                if {abs([dict get $graft error]) <= 0.15} {
                    lappend updated $graft
                    continue
                }
                unbuild_chain [dict get $graft cells] [dict get $graft loads]
                # Measured delay per stage of this chain
                set stage [expr {max(0.15, ([dict get $graft arrival] - [dict get $graft from]) / [llength [dict get $graft cells]])}]
            }
            set best {}
            foreach source $sources {
                lassign $source inst from bx by
                lassign [route $bx $by [dict get $graft gx] [dict get $graft gy] $boxes] len path
                set stages [expr {max(1, int(ceil(double($len) / ($segment * $dbu))))}]
                set miss [expr {abs($from + $stages * $stage - [dict get $graft goal])}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $inst $from $path $stages]
                }
            }
            lassign $best miss inst from path stages
            set cells [build_chain "[dict get $graft name]_$pass" [source_net $inst] [dict get $graft loads] $path $stages]
            dict set graft cells $cells
            dict set graft from $from
            dict set graft stage $stage
            dict set graft source [$inst getName]
            lappend updated $graft
            incr rebuilt
        }
        set grafts $updated
        detailed_placement
        estimate_parasitics -placement
        set updated {}
        set worst 0
        foreach graft $grafts {
            set arrivals [lmap load [dict get $graft loads] { set a [arrival $load]; if {$a eq ""} continue; set a }]
            if {[llength $arrivals] == 0} {
                utl::error FLW 39 "no arrival at the inputs of [dict get $graft name]"
            }
            set arrival [tcl::mathfunc::max {*}$arrivals]
            dict set graft arrival $arrival
            dict set graft error [expr {$arrival - [dict get $graft goal]}]
            if {abs([dict get $graft error]) > abs($worst)} {
                set worst [dict get $graft error]
            }
            lappend updated $graft
        }
        set grafts $updated
        utl::info FLW 37 [format "clock tree graft pass %d: %d chains built, %d in all, worst miss of the median %+.3f ns" \
            $pass $rebuilt [llength $grafts] $worst]
    }
    set idle 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] || [string match *_graft_src [$inst getName]]} {
            set output [$inst findITerm X]
            set net [$output getNet]
            if {$net eq "NULL" || [llength [loads $net $output]] == 0} {
                remove $inst
                incr idle
            }
        }
    }
    if {$idle > 0} {
        utl::info FLW 41 "leaf and graft source buffers left without loads and removed: $idle"
    }
    foreach graft $grafts {
        utl::info FLW 38 [format "  %s: %d inputs from %s, %d stages, arrival %.3f for %.3f" [dict get $graft name] \
            [llength [dict get $graft loads]] [dict get $graft source] [llength [dict get $graft cells]] \
            [dict get $graft arrival] [dict get $graft goal]]
    }
    return [llength $grafts]
}

# ============================================================================
# Balance at the leaves
# ============================================================================
# With the gates flattened, each gated register hangs on its gate, which
# hangs on a leaf like the free registers beside it, so a gated register is
# clocked one gate delay after its free neighbours: on r21 (ss, extracted)
# the gated registers' median came 0.36 to 0.41 ns after the free ones' of
# the same half of the tree, and with the slower half (above) the registers'
# clock spread over 1.5 ns (4.6 to 6.1 ns). The worst setup paths ran from
# late to early registers: u_detector.window_s9 at 5.81 ns into
# block_peak_s10 at 4.23 ns, -1.535 ns, of which about 1.5 ns was skew.
# Feeding the gates from the net ahead of their leaves loaded those nets to
# 0.95 ns of slew (r12), so the early leaves are delayed instead:
#   1. a leaf that drives both registers and gates gets a twin beside it on
#      the same input net, which takes the registers;
#   2. each leaf driver (a leaf, a gate or an SRAM clock buffer whose loads
#      are all register or SRAM clock pins) is timed by the latest arrival at
#      its loads; the target is the QUANTILE of those arrivals over the
#      drivers that carry no read lead, and a driver of SRAM read registers
#      aims LEAD ns before it;
#   3. a driver that arrives more than TOLERANCE ns before its aim gets a
#      chain of clkbuf_2 stages beside it, ahead of its input; two more
#      passes rebuild each chain that misses its aim by more than TOLERANCE
#      with the stage delay that the previous pass measured. Clock nets take
#      only clkbuf_2 to 8, clkinv_2 to 8 and sdlclkp (the approved list's
#      clock cells), so the kit's clock delay cells are not used: run r22
#      used clkdlybuf4s25_2, which make check-netlists rejects.
namespace eval clock_tree {
    variable pads {}
}

proc clock_tree::register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match *sram* $name]} {
        return 1
    }
    if {[string match *dlclkp* $name] || [string match *clkbuf* $name] || [string match *clkdly* $name]} {
        return 0
    }
    return [expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Every tree buffer (the builder's clkbuf_*, the graft chains' clk_graft_*)
# whose net drives both registers and other clock cells gives its registers
# a twin of their own, which the balance below then pads like any leaf. A
# leaf's twin stands at the leaf; a trunk buffer's twin stands at its
# registers, since they may lie far from it: on r21, u_bridge.staged_bundle[192]
# hung on a trunk net that drove four leaf buffers 240 to 280 um away and read
# 153 ps of clock slew at tt. r25's tree still had two such nets
# (clkbuf_7_10_0_clk_sample with one register, clk_graft_25_3_2 with two).
proc clock_tree::split_mixed {} {
    variable block
    variable buffer
    set split 0
    set trunks 0
    foreach inst [$block getInsts] {
        if {![string match clk* [$inst getName]] || ![string match *clkbuf* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set regs {}
        set others 0
        foreach load [loads $net $output] {
            if {[register_pin $load]} {
                lappend regs $load
            } else {
                incr others
            }
        }
        if {[llength $regs] == 0 || $others == 0} {
            continue
        }
        set name "[$inst getName]_regs"
        set twin [odb::dbInst_create $block $buffer $name]
        set out [odb::dbNet_create $block "${name}_net"]
        $out setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $out
        foreach load $regs {
            $load disconnect
            $load connect $out
        }
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lassign [$inst getLocation] x y
        } else {
            lassign [centre $regs] cx cy x y
            incr trunks
        }
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        incr split
    }
    utl::info FLW 45 "tree buffers with both registers and clock cells: $split ($trunks above the leaves), their registers moved to a twin"
    return $split
}

# Leaf drivers: {inst input loads lead}
proc clock_tree::leaf_drivers {lead_inputs} {
    variable block
    set drivers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[string match *clkbuf* $master] && [string match clk* [$inst getName]]} {
            set input [$inst findITerm A]
        } else {
            continue
        }
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set sinks [loads [$output getNet] $output]
        if {[llength $sinks] == 0} {
            continue
        }
        set pure 1
        foreach load $sinks {
            if {![register_pin $load]} {
                set pure 0
                break
            }
        }
        if {!$pure} {
            continue
        }
        # clk_sample only: the AHB clock's leaves keep their own tree
        set pin [get_pins -quiet "[$inst getName]/[[$input getMTerm] getName]"]
        if {$pin eq "" || [lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] clk_sample] < 0} {
            continue
        }
        lappend drivers [list $inst $input $sinks [expr {[lsearch -exact $lead_inputs $input] >= 0}]]
    }
    return $drivers
}

proc clock_tree::latest {sinks} {
    set arrivals {}
    foreach load $sinks {
        set a [arrival $load]
        if {$a ne ""} {
            lappend arrivals $a
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    tcl::mathfunc::max {*}$arrivals
}

proc clock_tree::build_pad {name inst input stages} {
    variable block
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set cells {}
    for {set k 0} {$k < $stages} {incr k} {
        set cell [odb::dbInst_create $block $master "${name}_$k"]
        set out [odb::dbNet_create $block "${name}_${k}_net"]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set net $out
    }
    $input disconnect
    $input connect $net
    return $cells
}

proc clock_tree::unbuild_pad {cells input} {
    set source [[[lindex $cells 0] findITerm A] getNet]
    $input disconnect
    $input connect $source
    foreach cell [lreverse $cells] {
        remove $cell
    }
}

proc clock_tree::balance {quantile tolerance lead} {
    variable pads
    split_mixed
    detailed_placement
    estimate_parasitics -placement
    set lead_inputs [expr {$lead > 0 ? [read_clock_inputs] : {}}]
    set drivers [leaf_drivers $lead_inputs]
    set free {}
    set timed {}
    foreach d $drivers {
        lassign $d inst input sinks is_lead
        set a [latest $sinks]
        if {$a eq ""} {
            continue
        }
        lappend timed [concat $d $a]
        if {!$is_lead} {
            lappend free $a
        }
    }
    set free [lsort -real $free]
    set n [llength $free]
    if {$n == 0} {
        utl::error FLW 46 "balance: no leaf driver with timed loads"
    }
    set target [lindex $free [expr {min($n - 1, int($quantile * ($n - 1) + 0.5))}]]
    utl::info FLW 46 [format "balance: %d leaf drivers, arrival %.3f to %.3f (median %.3f), target %.3f (quantile %.2f), lead %.2f" \
        [llength $timed] [lindex $free 0] [lindex $free end] [lindex $free [expr {$n / 2}]] $target $quantile $lead]
    set pads {}
    set index 0
    foreach t $timed {
        lassign $t inst input sinks is_lead a
        set goal [expr {$is_lead ? $target - $lead : $target}]
        if {$goal - $a > $tolerance} {
            lappend pads [dict create name "clk_pad_$index" inst $inst input $input sinks $sinks goal $goal \
                arrival $a start $a stage 0.20 cells {}]
            incr index
        }
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set rebuilt 0
        set updated {}
        foreach pad $pads {
            set stage [dict get $pad stage]
            if {[llength [dict get $pad cells]] > 0} {
                if {abs([dict get $pad arrival] - [dict get $pad goal]) <= $tolerance} {
                    lappend updated $pad
                    continue
                }
                set stage [expr {max(0.15, ([dict get $pad arrival] - [dict get $pad start]) / [llength [dict get $pad cells]])}]
                unbuild_pad [dict get $pad cells] [dict get $pad input]
                dict set pad cells {}
            }
            set stages [expr {int(round(([dict get $pad goal] - [dict get $pad start]) / $stage))}]
            if {$stages > 0} {
                dict set pad cells [build_pad "[dict get $pad name]_$pass" [dict get $pad inst] [dict get $pad input] $stages]
                incr rebuilt
            }
            dict set pad stage $stage
            lappend updated $pad
        }
        set pads $updated
        detailed_placement
        estimate_parasitics -placement
        set updated {}
        set worst 0
        set cells 0
        foreach pad $pads {
            set a [latest [dict get $pad sinks]]
            dict set pad arrival $a
            set error [expr {$a - [dict get $pad goal]}]
            if {abs($error) > abs($worst)} {
                set worst $error
            }
            incr cells [llength [dict get $pad cells]]
            lappend updated $pad
        }
        set pads $updated
        utl::info FLW 47 [format "balance pass %d: %d of %d chains built, %d delay cells, worst miss of the aim %+.3f ns" \
            $pass $rebuilt [llength $pads] $cells $worst]
    }
    # Spread after balancing
    set after {}
    foreach t $timed {
        lassign $t inst input sinks is_lead
        if {!$is_lead} {
            set a [latest $sinks]
            if {$a ne ""} {
                lappend after $a
            }
        }
    }
    set after [lsort -real $after]
    set m [llength $after]
    utl::info FLW 48 [format "balance: free leaf drivers after: %.3f to %.3f, 5%% %.3f, median %.3f, 95%% %.3f" \
        [lindex $after 0] [lindex $after end] [lindex $after [expr {$m / 20}]] [lindex $after [expr {$m / 2}]] \
        [lindex $after [expr {$m * 19 / 20}]]]
    return [llength $pads]
}
