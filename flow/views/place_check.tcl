# ============================================================================
# place_check.tcl : two copies of the abstract placed on a chip
# ============================================================================

source flow/oahu_sfd/outline.tcl
set failures 0

proc verdict {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Up to six offending items, for the end of a verdict line
proc examples {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange [lsort -unique $items] 0 5] {, }]"
}

proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

proc microns {value} {
    return [expr {$value / double($::units)}]
}

proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Interior overlap; boxes that only touch do not overlap.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Every region box lies inside the union of the boxes.
proc covers {boxes regions} {
    set xs {}
    set ys {}
    foreach item [concat $boxes $regions] {
        lassign $item x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            if {$x0 < $rx0 || $x1 > $rx1} continue
            foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
                if {$y0 < $ry0 || $y1 > $ry1} continue
                set covered 0
                foreach item $boxes {
                    lassign $item bx0 by0 bx1 by1
                    if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    return 0
                }
            }
        }
    }
    return 1
}

# A box of the abstract in chip coordinates
proc to_chip {inst item} {
    lassign $item x0 y0 x1 y1
    lassign [box [$inst getBBox]] left bottom right
    switch [$inst getOrient] {
        R0 {return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]}
        MY {return [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]]}
    }
    error "orientation [$inst getOrient] of [$inst getName] not handled"
}

# ============================================================================
# Kit and abstract
# ============================================================================

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $::env(LEF)
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

set master [[ord::get_db] findMaster oahu_sfd]
if {$master eq "NULL"} {
    puts "FAIL  no macro oahu_sfd in $::env(LEF)"
    puts "PLACE CHECK FAIL"
    exit 1
}
set width  [dbu $outline::die_width]
set height [dbu $outline::die_height]
set notch  [list [dbu $outline::notch_x] [dbu $outline::notch_y] $width $height]
set l_shape [list [list 0 0 $width [dbu $outline::notch_y]] [list 0 [dbu $outline::notch_y] [dbu $outline::notch_x] $height]]

verdict [expr {[$master getType] eq "BLOCK"}] "macro class [$master getType] (BLOCK)"
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "size [microns [$master getWidth]] x [microns [$master getHeight]] um (outline $outline::die_width x $outline::die_height)"

# Shapes of the abstract: {layer pin box}, the pin empty for an obstruction
set shapes {}
set supply {}
foreach shape [$master getObstructions] {
    lappend shapes [list [[$shape getTechLayer] getName] {} [box $shape]]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend shapes [list [[$shape getTechLayer] getName] [$mterm getName] [box $shape]]
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supply [list [$mterm getName] [[$shape getTechLayer] getName] [box $shape]]
            }
        }
    }
}

# ============================================================================
# Obstructions and supply pins of the abstract
# ============================================================================

foreach layer {met1 met2 met3 met4} {
    set boxes {}
    foreach shape $shapes {
        lassign $shape name pin item
        if {$name eq $layer && $pin eq ""} {
            lappend boxes $item
        }
    }
    verdict [covers $boxes $l_shape] "$layer obstructed over the whole L ([llength $boxes] boxes)"
}

set in_notch {}
set met5_obstructions 0
foreach shape $shapes {
    lassign $shape layer pin item
    if {[overlap $item $notch]} {
        lappend in_notch "[expr {$pin eq "" ? "obstruction" : "pin $pin"}] on $layer"
    }
    if {$layer eq "met5" && $pin eq ""} {
        incr met5_obstructions
    }
}
verdict [expr {![llength $in_notch]}] "nothing of the abstract in the notch[examples $in_notch]"
verdict [expr {$met5_obstructions == 0}] "met5 left to the chip but for the supply pins ($met5_obstructions obstructions)"

foreach net {VDD VSS} use {POWER GROUND} {
    set mterm [$master findMTerm $net]
    set layers {}
    foreach item $supply {
        if {[lindex $item 0] eq $net} {
            lappend layers [lindex $item 1]
        }
    }
    verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use && [llength $layers] > 0 && [lsort -unique $layers] eq "met5"}] \
        "$net: $use pin with [llength $layers] shapes on [lsort -unique $layers] (met5)"
}

# ============================================================================
# Chip floorplan with two copies
# ============================================================================

# The copies stand side by side, the second mirrored, so that both notches
# face the channel between them. The chip's met5 supply tracks repeat every
# 27.2 um as the block's own: VSS 13.6 um above the core edge, VDD 13.6 um
# higher.
set site_width   [dbu 0.46]
set row_height   [dbu 2.72]
set strap_pitch  [dbu 27.2]
set strap_offset [dbu 13.6]
set margin_x     [expr {218 * $site_width}]
set margin_y     [expr {37 * $row_height}]
set channel      [expr {87 * $site_width}]
set die_width    [expr {2 * $margin_x + 2 * $width + $channel}]
set die_height   [expr {2 * $margin_y + $height + $strap_pitch}]

set netlist_file [file join $::env(WORK) chip.v]
set netlist [open $netlist_file w]
puts $netlist "module chip ();\n  oahu_sfd u_rx0 ();\n  oahu_sfd u_rx1 ();\nendmodule"
close $netlist
read_verilog $netlist_file
link_design chip
initialize_floorplan -site unithd -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin_x] [microns $margin_y] [microns [expr {$die_width - $margin_x}]] \
                     [microns [expr {$die_height - $margin_y}]]]
set block [ord::get_db_block]
lassign [box [$block getCoreArea]] core_x core_y core_right core_top

# Lowest row that puts the block's first VSS strap on a chip VSS track
set first_vss $height
foreach item $supply {
    lassign $item net layer strap
    if {$net eq "VSS"} {
        set first_vss [expr {min($first_vss, ([lindex $strap 1] + [lindex $strap 3]) / 2)}]
    }
}
set y $core_y
while {($y + $first_vss - $core_y - $strap_offset) % $strap_pitch != 0 && $y < $core_y + $strap_pitch} {
    incr y $row_height
}
place_inst -name u_rx0 -location [list [microns $core_x] [microns $y]] -orientation R0 -status FIRM
place_inst -name u_rx1 -location [list [microns [expr {$core_x + $width + $channel}]] [microns $y]] -orientation MY -status FIRM
set copies [list [$block findInst u_rx0] [$block findInst u_rx1]]

# Front-end keep-out in each notch
set metals {met1 met2 met3 met4 met5}
foreach inst $copies {
    lassign [to_chip $inst $notch] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    foreach layer $metals {
        odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    }
}

# ============================================================================
# Placement
# ============================================================================

foreach inst $copies {
    set name [$inst getName]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    verdict [expr {($x0 - $core_x) % $site_width == 0 && ($y0 - $core_y) % $row_height == 0 &&
                   $x0 >= $core_x && $y0 >= $core_y && $x1 <= $core_right && $y1 <= $core_top}] \
        "$name [$inst getOrient] at ([microns $x0], [microns $y0]) on the site grid inside the core"

    set off_track {}
    set count 0
    foreach item $supply {
        lassign $item net layer strap
        lassign [to_chip $inst $strap] sx0 sy0 sx1 sy1
        set track [expr {$core_y + $strap_offset + ($net eq "VDD" ? $strap_pitch / 2 : 0)}]
        if {$sx1 - $sx0 <= $sy1 - $sy0 || (($sy0 + $sy1) / 2 - $track) % $strap_pitch != 0} {
            lappend off_track "$net at [microns [expr {($sy0 + $sy1) / 2}]]"
        }
        incr count
    }
    verdict [expr {![llength $off_track]}] "$name: $count met5 straps on the chip's supply tracks[examples $off_track]"
}
verdict [expr {![overlap [box [[lindex $copies 0] getBBox]] [box [[lindex $copies 1] getBBox]]]}] "the copies do not overlap"

set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [box [$blockage getBBox]]
}
foreach keepout $keepouts {
    set hits {}
    foreach inst $copies {
        foreach shape $shapes {
            lassign $shape layer pin item
            if {[overlap $keepout [to_chip $inst $item]]} {
                lappend hits "[$inst getName] [expr {$pin eq "" ? "obstruction" : $pin}] on $layer"
            }
        }
    }
    lassign $keepout x0 y0 x1 y1
    verdict [expr {![llength $hits] && $x1 - $x0 == $width - [lindex $notch 0] && $y1 - $y0 == $height - [lindex $notch 1]}] \
        "front-end keep-out in the notch at ([microns $x0], [microns $y0]) overlaps nothing of the blocks[examples $hits]"
}
verdict [expr {[llength $keepouts] == 2 && ![overlap {*}$keepouts]}] "[llength $keepouts] keep-outs, apart"

# ============================================================================
# Pins by edge (Pins, section 15.3 of the specification)
# ============================================================================

# Horizontal edges carry met2 and vertical edges met3. The south pins are held
# west of the notch, since the delay buffers are not in the abstract.
set edges [dict create \
    notch_corner [list {^(clk_sample|rst_sample_n)$} 2 met2 [list [dbu $outline::notch_x] [dbu $outline::notch_y] $width [dbu $outline::notch_y]]] \
    notch        [list {^(fe_sample\[\d+\]|fe_valid|fe_start|fe_code_index\[\d+\])$} 55 met2 \
                      [list [dbu $outline::notch_x] [dbu $outline::notch_y] $width [dbu $outline::notch_y]]] \
    west         [list {^(hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hrdata\[\d+\]|hreadyout|hresp)$} \
                      89 met3 [list 0 0 0 $height]] \
    west_scan    [list {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} 18 met3 [list 0 0 0 $height]] \
    south        [list {^(tb_time\[\d+\]|ts_ready|sfd_strobe|ts_valid|ts_record\[\d+\])$} 107 met2 \
                      [list 0 0 [dbu $outline::notch_x] 0]]]
set titles {notch_corner "the notch's inner corner" notch "the notch's south-facing edge" west "the west edge"
            west_scan "the west edge below the AHB pins" south "the south edge, west of the notch"}

set signals {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signals [$mterm getName]
    }
}
set unlisted {}
foreach pin $signals {
    set found 0
    dict for {edge rule} $edges {
        incr found [regexp [lindex $rule 0] $pin]
    }
    if {$found != 1} {
        lappend unlisted $pin
    }
}
verdict [expr {![llength $unlisted] && [llength $signals] == 271}] \
    "[llength $signals] signal pins, each in exactly one row of the pin table (271)[examples $unlisted]"

foreach inst $copies {
    set name [$inst getName]
    set extent [dict create west {} west_scan {}]
    set distance {}
    set corner_x [lindex [to_chip $inst [list [dbu $outline::notch_x] 0 [dbu $outline::notch_x] 0]] 0]
    dict for {edge rule} $edges {
        lassign $rule pattern expected layer line
        set line [to_chip $inst $line]
        set count 0
        set off {}
        foreach shape $shapes {
            lassign $shape shape_layer pin item
            if {![regexp $pattern $pin]} continue
            incr count
            set item [to_chip $inst $item]
            if {$shape_layer ne $layer || ![touch $item $line]} {
                lappend off "$pin ($shape_layer)"
            }
            dict lappend extent $edge [lindex $item 1] [lindex $item 3]
            if {$edge in {notch notch_corner}} {
                lappend distance [list [expr {min(abs([lindex $item 0] - $corner_x), abs([lindex $item 2] - $corner_x))}] $pin]
            }
        }
        verdict [expr {$count == $expected && ![llength $off]}] \
            "$name: $count of $expected pins on [dict get $titles $edge] ($layer)[examples $off]"
    }

    set nearest {}
    foreach item [lrange [lsort -integer -index 0 $distance] 0 1] {
        lappend nearest [lindex $item 1]
    }
    verdict [expr {[lsort $nearest] eq {clk_sample rst_sample_n}}] "$name: $nearest nearest the notch's inner corner"
    set scan [dict get $extent west_scan]
    set ahb  [dict get $extent west]
    verdict [expr {[llength $scan] && [llength $ahb] && [tcl::mathfunc::max {*}$scan] < [tcl::mathfunc::min {*}$ahb]}] \
        "$name: scan pins below the AHB pins"
}

if {$failures} {
    puts "PLACE CHECK FAIL ($failures)"
    exit 1
}
puts "PLACE CHECK PASS"
