# ============================================================================
# macros.tcl : SRAM placement by region, with channel blockages
# ============================================================================

source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/../lib/geometry.tcl
set block [ord::get_db_block]

# Regions
# Three bank columns share the west arm with four channels of equal width.
# The top bank row sits 60 um below the north edge and the rows are 160 um
# apart. The delay buffers stand on the south core edge, two under the notch
# and one in the west arm next to the junction.
set width   $geometry::sram_width
set height  $geometry::sram_height
set channel [expr {($outline::notch_x - 3 * $width) / 4}]
set origin  $outline::margin_x
set pitch   $geometry::site_width

set top_row    [geometry::sram_y [expr {$outline::die_height - 60 - $height}]]
set bottom_row [geometry::sram_y [expr {$top_row - 160 - $height}]]

# The delay buffers stand about 49 um above the core edge, so that their south
# pins (write data, port 0 address and clock) face rows for their pin
# registers rather than the core edge. At 65.28 um the met5 VDD strap at
# 65.28 um met the SRAM halo and pdngen drew three short VDD straps at
# 45.9 um, off the 27.2 um supply pitch that the chip shares; at 87.04 um
# (the nearest row meeting the SRAM edge rule above 82 um) both halo edges
# clear the straps.
set south_row  [geometry::sram_y 82]

set positions {}
for {set column 0} {$column < 3} {incr column} {
    set x [geometry::snap [expr {$channel + $column * ($width + $channel)}] $origin $pitch]
    dict set positions cir$column       [list $x $bottom_row]
    dict set positions cir[expr {$column + 3}] [list $x $top_row]
}
set east [expr {$outline::die_width - $outline::margin_x - $channel}]
for {set index 2} {$index >= 0} {incr index -1} {
    set x [geometry::snap [expr {$east - $width}] $origin $pitch]
    dict set positions dly$index [list $x $south_row]
    set east [expr {$x - $channel}]
}

# Placement
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        continue
    }
    if {![regexp {(cir\d|dly\d)[./]u_macro$} [$inst getName] -> role]} {
        utl::error FLW 2 "SRAM [$inst getName] is not a CIR bank or a delay buffer"
    }
    lassign [dict get $positions $role] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 9} {
    utl::error FLW 3 "found $placed SRAMs, expected 9"
}

# Channel blockages
# The channels between banks carry the bank traffic, so the placer keeps logic
# out of them and only the registers at the macro pins are legalized there.
lassign [dict get $positions cir0] x0 y0
lassign [dict get $positions cir5] x5 y5
for {set column 0} {$column < 2} {incr column} {
    lassign [dict get $positions cir$column] left
    set blockage [odb::dbBlockage_create $block {*}[geometry::box [expr {$left + $width + 10}] $y0 \
                                                       [expr {$left + $width + $channel - 10}] [expr {$y5 + $height}]]]
    $blockage setSoft
}
set blockage [odb::dbBlockage_create $block {*}[geometry::box $x0 [expr {$y0 + $height + 10}] \
                                                   [expr {$x5 + $width}] [expr {$y5 - 10}]]]
$blockage setSoft

# The channels between the delay buffers likewise: on the placement of run r14
# the placer put correlator adders into the one between dly0 and dly1, and
# their nets crossed the macros (641 global-route overflows in gcells of no
# capacity, between x = 1,600 and 2,000 um and y = 50 and 480 um).
foreach {west east} {dly0 dly1 dly1 dly2} {
    lassign [dict get $positions $west] xw yw
    lassign [dict get $positions $east] xe ye
    set blockage [odb::dbBlockage_create $block {*}[geometry::box [expr {$xw + $width + 10}] $yw \
                                                       [expr {$xe - 10}] [expr {$yw + $height}]]]
    $blockage setSoft
}
