# ============================================================================
# floorplan.tcl : L-shaped core with the front-end notch
# ============================================================================

source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/../lib/geometry.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Notch keep-outs
# The placement blockage also covers the core margin along the notch, so the
# L core keeps the same margin on every edge.
set keepout [geometry::box [expr {$outline::notch_x - $outline::margin_x}] [expr {$outline::notch_y - $outline::margin_y}] \
                 $outline::die_width $outline::die_height]
odb::dbBlockage_create $block {*}$keepout

set notch [geometry::box $outline::notch_x $outline::notch_y $outline::die_width $outline::die_height]
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# Rows stop at the keep-out, since no row may enter the notch.
set keepout_x [lindex $keepout 0]
set keepout_y [lindex $keepout 1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site    [$row getSite]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Scan flops
source $::env(FLOW_DIR)/scan_replace.tcl
