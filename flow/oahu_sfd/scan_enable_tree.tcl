# ============================================================================
# scan_enable_tree.tcl : buffer tree for scan enable after global placement
# ============================================================================

# Left to repair_design, the scan enable net of about 9,000 SCE pins became a
# chain of some 50 buf_8 along its Steiner tree, about 23 ns from the pin to
# the last flop at ss, against 23.4 ns that the shift budget leaves. The sinks
# are split here by location into clusters, each behind a buffer at its
# centre, and the buffers again, up to one root at the port. Repair then only
# mends slew on the short nets this leaves.
#
# A leaf cluster holds at most leaf_loads pins and spans at most leaf_span um
# (width plus height of its pins' box). Halving by count alone leaves leaves
# whose pins lie far apart where the registers of one area are sparse, and a
# long leaf net on met1 gathers charge at its SCE gates beyond the antenna
# ratio; within 150 um a leaf stays a local net. The upper levels, with six
# buffer inputs each, have no span limit.

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set tree_cell  [$db findMaster sky130_fd_sc_hd__buf_8]
set leaf_loads 24
set leaf_span  150
set tree_loads 6

# Cluster items {x y object} by halving along the wider side until each
# cluster holds at most limit items and, where span (dbu) is given, its box
# of width plus height is no larger than span
namespace eval scan_tree {}
proc scan_tree::clusters {items limit {span {}}} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && ($span eq "" || $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [clusters [lrange $sorted $half end] $limit $span]]
}

# The port's input buffer, where there is one, stays as the root's driver.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match *__buf_* [[$port_buffer getMaster] getName]]} {
        set port_net [[$port_buffer findITerm X] getNet]
    }
}
set items {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list [expr {int($x)}] [expr {int($y)}] $iterm]
}
set sinks [llength $items]

# Each level puts a buffer at the centre of each cluster and moves the
# cluster's loads onto its output.
set level 0
set limit $leaf_loads
set span  [expr {$leaf_span * $dbu}]
set buffers 0
while {[llength $items] > 1} {
    incr level
    set next {}
    set index 0
    foreach cluster [scan_tree::clusters $items $limit $span] {
        set name "scan_tree_${level}_$index"
        set inst [odb::dbInst_create $block $tree_cell $name]
        set net  [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach item $cluster {
            lassign $item x y load
            incr sum_x $x
            incr sum_y $y
            $load disconnect
            $load connect $net
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        [$inst findITerm X] connect $net
        [$inst findITerm A] connect $port_net
        $inst setLocation [expr {$x - [$tree_cell getWidth] / 2}] [expr {$y - [$tree_cell getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend next [list $x $y [$inst findITerm A]]
        incr index
        incr buffers
    }
    set items $next
    set limit $tree_loads
    set span  {}
}
utl::info FLW 71 "scan enable tree: $sinks loads behind $buffers buffers in $level levels"
