# ============================================================================
# scan_enable_check.tcl : shift-mode pairings of scan enable at SCE pins
# ============================================================================

# In shift mode every scan flip-flop's SCE pin must keep a setup check from
# scan_en against its own clock, and scan_en's delay against the other clock
# must reach no SCE pin under a constraint (constraints, Crossings). The
# check reads the routed database with its slow extraction and the mode's
# constraints; SDC may name another copy of them, for the bad input.
read_db $::env(ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
set sdc_mode shift
source [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/oahu_sfd.shift.sdc"}]
# SPEF=placement estimates parasitics instead, for a database before routing.
if {$::env(SPEF) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

set failed 0
proc verdict {ok text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
}

# SCE pins of scan flip-flops by clock. get_property clocks is not used: after
# it, find_timing_paths found no path at all in this OpenSTA.
set clocks {clk_sample hclk}
set scan_total [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdfxtp_*" *]]
set scan_clocked 0
foreach clock $clocks {
    set flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdfxtp_*" [all_registers -clock $clock]]
    dict set sce $clock [llength $flops]
    incr scan_clocked [llength $flops]
}
verdict [expr {$scan_clocked == $scan_total && $scan_total > 0}] \
    "scan flip-flops on exactly one of the clocks: $scan_clocked of $scan_total"

# Own clock: one timed path to each SCE pin of that clock's flops
foreach clock $clocks {
    set paths [find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $clock] \
                   -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set timed 0
    foreach path $paths {
        if {[regexp {/SCE$} [get_full_name [get_property $path endpoint]]]} {
            incr timed
        }
    }
    verdict [expr {$timed == [dict get $sce $clock]}] \
        "$clock: $timed of [dict get $sce $clock] SCE pins timed from scan_en against $clock"
}

# Other clock: no constrained path
foreach {from to} {hclk clk_sample clk_sample hclk} {
    set paths [find_timing_paths -from [get_clocks $from] -through [get_ports scan_en] -to [get_clocks $to] \
                   -path_delay max -group_path_count 10 -endpoint_path_count 1]
    verdict [expr {[llength $paths] == 0}] "scan_en against $from to $to flops: [llength $paths] constrained paths"
}

puts [expr {$failed ? "SCAN ENABLE FAIL" : "SCAN ENABLE PASS"}]
exit $failed
