# ============================================================================
# figures.tcl : clock and port figures for the integration notes
# ============================================================================

set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

set sdc_mode func
set ::clock_tree_built 1
source constraints/oahu_sfd.func.sdc

# Port groups
set groups {
    sample_in   {clk_sample {fe_* tb_time* ts_ready}}
    sample_out  {clk_sample {sfd_strobe ts_valid ts_record*}}
    ahb_in      {hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready}}
    ahb_out     {hclk {hrdata* hreadyout hresp}}
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

# Early and late arrival of a clock pin, in ns
proc arrival {pin side} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex $side]
    return [expr {[$path arrival] * 1e9}]
}

set out [open $::env(OUT) w]
puts $out "corner $corner"
foreach clock {clk_sample hclk} {
    puts $out [format "reference %s %.3f" $clock [expr {[mean_clock_arrival $clock] * 1e9}]]
}

foreach {group spec} $groups {
    lassign $spec clock patterns
    set ports [get_ports $patterns]
    if {[string match *_in $group]} {
        set pins [all_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [all_fanin -to $ports -startpoints_only -flat]
    }
    set registers [dict create]
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {$inst eq "" || [get_property [get_property $inst liberty_cell] is_sequential] ne "1"} {
            continue
        }
        set clock_input [clock_pin $inst]
        if {$clock_input ne ""} {
            dict set registers [get_full_name $clock_input] $clock_input
        }
    }
    if {[dict size $registers] == 0} {
        error "no port register found for $group"
    }

    set early {}
    set late {}
    foreach clock_input [dict values $registers] {
        lappend early [arrival $clock_input min]
        lappend late [arrival $clock_input max]
    }

    set setup 1e30
    set hold 1e30
    foreach port $ports {
        foreach property {slack_max_rise slack_max_fall} {
            set setup [expr {min($setup, [get_property $port $property])}]
        }
        foreach property {slack_min_rise slack_min_fall} {
            set hold [expr {min($hold, [get_property $port $property])}]
        }
    }
    puts $out [format "latency %s %s %d %.3f %.3f" $group $clock [dict size $registers] \
                   [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    puts $out [format "port_slack %s setup %.3f hold %.3f" $group $setup $hold]
}
close $out
