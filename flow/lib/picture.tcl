# ============================================================================
# picture.tcl : small layout picture of a database
# ============================================================================

# RESOLUTION is in microns per pixel (4 unless set).
# save_image only draws once the viewer has started, so the view is set up in
# a script that the viewer runs.
read_db $::env(ODB)

set view {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Blockages/Routing" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(HEATMAP)]} {
        gui::set_heatmap Routing ShowLegend 1
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    gui::fit
    save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 4}] $::env(IMAGE)
}
gui::show $view false
