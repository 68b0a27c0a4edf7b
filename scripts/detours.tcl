# ============================================================================
# detours.tcl : routed nets far longer than their pins
# ============================================================================

# Usage: ODB=6_final.odb OUT=detours.txt openroad -exit scripts/detours.tcl
# A net is listed where its routed wire exceeds RATIO times a bound on its
# Steiner length (the pin box times sqrt(pins / 2)) by more than EXTRA um.

set ratio [expr {[info exists ::env(RATIO)] ? $::env(RATIO) : 1.5}]
set extra [expr {[info exists ::env(EXTRA)] ? $::env(EXTRA) : 150}]

read_db $::env(ODB)
set block [ord::get_db_block]

# Wire length from the path points
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set have_point 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set have_point 0
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$have_point} {
                set total [expr {$total + abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
            set have_point 1
        }
    }
    return $total
}

# Pin box of each routed signal net, antenna diodes left out
set rows {}
set signal_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
        continue
    }
    incr signal_nets
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    set length [expr {[wire_length $wire] / 1000.0}]
    set bound [expr {$box * max(1.0, sqrt([llength $xs] / 2.0)) * $ratio}]
    if {$length - $bound > $extra} {
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
        lappend rows [list [$net getName] [llength $xs] $box $length [expr {$length - $bound}] $master]
    }
}

# Report, longest excess first
set out [open $::env(OUT) w]
puts $out [format "%d of %d routed signal nets over %.1f times their bound plus %d um" [llength $rows] $signal_nets $ratio $extra]
puts $out [format "%-60s %5s %9s %9s %9s  %s" net pins "box um" "wire um" "extra um" driver]
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row name pins box length excess master
    puts $out [format "%-60s %5d %9.1f %9.1f %9.1f  %s" $name $pins $box $length $excess [string map {sky130_fd_sc_hd__ ""} $master]]
}
close $out
puts "detours: [llength $rows] of $signal_nets nets, report in $::env(OUT)"
