# ============================================================================
# figures.tcl : clock latency of the port registers, one corner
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

# Early and late arrival of the rising clock at a register, in ns
proc arrival {pin side} {
    return [get_property $pin arrival_${side}_rise]
}

set out [open $::env(OUT) w]
puts $out "corner $corner"
foreach clock {clk_sample hclk} {
    puts $out [format "reference %s %.3f" $clock [mean_clock_arrival $clock]]
}

foreach {group spec} $groups {
    lassign $spec clock patterns
    set ports [get_ports $patterns]
    if {[string match *_in $group]} {
        set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set registers [dict create]
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || ![string match *__*df* [[$inst liberty_cell] name]]} {
            continue
        }
        set clock_input [$inst find_pin CLK]
        if {$clock_input ne "NULL"} {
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

    puts $out [format "latency %s %s %d %.3f %.3f" $group $clock [dict size $registers] \
                   [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $out
