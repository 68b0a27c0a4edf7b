# ============================================================================
# clock.tcl : tree at its loads, gated branches flattened, repair
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again once the tree
# exists. The flow has dropped SDC_FILE by now, hence OAHU_SDC.
set ::clock_tree_built 1
read_sdc $::env(OAHU_SDC)

source $::env(FLOW_DIR)/clock_tree.tcl
clock_tree::flatten_gates
clock_tree::sram_clocks
detailed_placement
clock_tree::graft_far 350 300 [expr {[info exists ::env(READ_LEAD)] ? $::env(READ_LEAD) : 0.0}] \
    [expr {[info exists ::env(WRITE_LAG)] ? $::env(WRITE_LAG) : 0.0}]
if {[info exists ::env(BALANCE_QUANTILE)] && $::env(BALANCE_QUANTILE) ne ""} {
    clock_tree::balance $::env(BALANCE_QUANTILE) $::env(BALANCE_TOLERANCE) \
        [expr {[info exists ::env(READ_LEAD)] ? $::env(READ_LEAD) : 0.0}]
}
estimate_parasitics -placement
report_clock_skew -setup

# Hold at the pins that need it first (hold_local.tcl), then the stage's repair
source $::env(FLOW_DIR)/hold_local.tcl
hold_local::fix $::env(HOLD_SLACK_MARGIN) $::env(HOLD_LOCAL_SETUP_RESERVE)

repair_timing_helper
detailed_placement
