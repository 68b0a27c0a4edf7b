# ============================================================================
# port_timing.tcl : slack of every port, model or layout, one corner
# ============================================================================

set corner $::env(CORNER)
if {$::env(SIDE) eq "model"} {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design oahu_sfd_top
} else {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $::env(SRAM_LIB)
    read_verilog $::env(NETLIST)
    link_design oahu_sfd
    read_spef $::env(SPEF)
}
read_sdc flow/views/port_timing.sdc

# One line a port with its four slacks, "-" where no path is timed. A port
# without a net, or held by case analysis, reads 0 on all four.
set out [open $::env(OUT) w]
puts $out "corner $corner $::env(SIDE)"
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [get_property $clock period]"
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set slacks {}
    set zeros 0
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        incr zeros [expr {$slack == 0}]
        lappend slacks [expr {abs($slack) > 1e9 ? "-" : $slack}]
    }
    if {$zeros == 4} {
        set slacks {- - - -}
    }
    puts $out "port $name [get_property $port direction] $slacks"
}
close $out
