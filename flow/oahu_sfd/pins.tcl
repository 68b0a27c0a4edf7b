# ============================================================================
# pins.tcl : pin sides from the data flow
# ============================================================================

source $::env(FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

# Sample stream on the notch
# The notch edges are inside the die, so these pins are placed one by one on
# the south-facing edge, starting next to the inner corner.
set notch_pins {clk_sample rst_sample_n fe_valid fe_start}
set bus_pins {}
foreach bterm [$block getBTerms] {
    if {[string match {fe_code_index*} [$bterm getName]] || [string match {fe_sample*} [$bterm getName]]} {
        lappend bus_pins [$bterm getName]
    }
}
lappend notch_pins {*}[lsort -dictionary $bus_pins]
set x [expr {$outline::notch_x + 20.01}]
foreach name $notch_pins {
    place_pin -pin_name $name -layer met2 -location [list $x [expr {$outline::notch_y - 0.5}]] -pin_size {0.28 1.0}
    set x [expr {$x + 2.76}]
}

# South edge, west of the delay buffers
set delay_west $outline::die_width
foreach inst [$block getInsts] {
    if {[regexp {dly\d[./]u_macro$} [$inst getName]]} {
        set delay_west [expr {min($delay_west, [lindex [$inst getLocation] 0] / double([$block getDbUnitsPerMicron]))}]
    }
}
set south_end [expr {$delay_west - 40}]
set_io_pin_constraint -pin_names {tb_time* ts_ready ts_valid ts_record* sfd_strobe} \
    -region bottom:[expr {$outline::margin_x + 20}]-$south_end

# West edge: AHB-Lite above the scan ports
set ahb_low  [expr {0.22 * $outline::die_height}]
set ahb_high [expr {0.50 * $outline::die_height}]
set_io_pin_constraint -pin_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp} \
    -region left:$ahb_low-$ahb_high
set_io_pin_constraint -pin_names {scan_en test_mode scan_in* scan_out*} \
    -region left:[expr {$outline::margin_y + 20}]-[expr {$ahb_low - 20}]

# Nothing of the block goes on the notch's outer edges.
set ::env(PLACE_PINS_ARGS) [list -exclude top:$outline::notch_x-$outline::die_width \
                                 -exclude right:$outline::notch_y-$outline::die_height]
