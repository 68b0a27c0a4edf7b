# ============================================================================
# route.tcl : routing layers and global-route capacity
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Signals and clocks on met1 to met4
# Met5 carries only the supply straps. Some capacity is taken from met1 and met2
# for pin access. At 0.3 and 0.25 the r10 tree left 7 overflows in the hub after
# 50 iterations, and each antenna round's incremental route then stalled on
# them, so met1 and met2 keep a little more. With clocks held to met3 and met4, the tree's nets raised the
# overflow after 50 iterations from 12 before the tree to 2,708, most of it on
# met3, so clocks may use every signal layer.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Margins for the design repair on the global routes
# The estimate on the global routes tracks the minimum extraction, while
# sign-off times ss cells on the maximum one: on r12's slew misses the
# extracted capacitance was 1.21 times the estimate at the median (1.31 at
# the upper quartile), and 144 nets the repair had left under 0.45 ns came
# out over 0.5 ns. A wider margin costs hours here: on r13 the repair did
# 3,000 of 82,654 nets in five minutes at 25% and slowed to 600 a minute at
# 15%, against about 3,700 a minute at 10% on r12. It aims 10% under the
# limits. Of what extraction shows beyond, the ECO takes slew on nets that
# cells drive (its slow-net step) and the load on SRAM outputs (its SRAM
# output step); it repairs no other capacitance.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10

# Timing repair on the global routes
# On r15's tree database the setup repair over all 483 failing endpoints ran
# 25 minutes for 3% of the TNS, and over the worst fifth 33 minutes and 1,640
# iterations for 0.004 ns of worst slack and 5% of the TNS, which the
# first-path search's placement holds. It takes the worst fifth and stops
# after 200 iterations; hold repair follows as before, and the ECO repairs
# the routed database.
set ::env(TNS_END_PERCENT) 20
# The setup repair here aims 0.4 ns above zero: on the detector's pair-sum
# paths, mostly wire, the extraction after routing read 0.38 ns less slack
# than the global routes (r39: -0.089 ns on the global routes, -0.466 ns
# extracted).
set ::env(SETUP_SLACK_MARGIN) 0.4
if {[info commands repair_timing_helper] ne "" && [info commands orfs_repair_timing_helper] eq ""} {
    rename repair_timing_helper orfs_repair_timing_helper
    proc repair_timing_helper {args} {
        orfs_repair_timing_helper -max_iterations 200 {*}$args
    }
}

# Looping repeater chains laid straight after the design repair
# (straighten.tcl). The stock script routes the changed nets incrementally
# after the repair, and so after this step too.
if {[info commands repair_design_helper] ne "" && [info commands orfs_repair_design_helper] eq ""} {
    rename repair_design_helper orfs_repair_design_helper
    proc repair_design_helper {args} {
        orfs_repair_design_helper {*}$args
        source $::env(FLOW_DIR)/straighten.tcl
        global_route -start_incremental
        if {[straighten::run $::env(STRAIGHTEN_SPACING)] > 0} {
            detailed_placement
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}

# Clock nets without non-default rules
# The tree's double-spaced rules leave the global router disabling them one net
# at a time, fifty iterations each, in the hub's congested channels.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Incremental routes keep the first route's leave to end with congestion
# The first route of r10 ended with 7 overflows of one track each in the hub,
# and the stock script's incremental rounds stop on any overflow (GRT-0116)
# although the detailed router clears so few.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::global_route_stock {*}$args
    }
}
