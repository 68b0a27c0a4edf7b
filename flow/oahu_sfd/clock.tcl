# ============================================================================
# clock.tcl : gated branches balanced, then repair on the built tree
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again once the tree
# exists. The flow has dropped SDC_FILE by now, hence OAHU_SDC.
set ::clock_tree_built 1
read_sdc $::env(OAHU_SDC)

source $::env(FLOW_DIR)/clock_gates.tcl
clock_gates::balance 3
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup

repair_timing_helper
detailed_placement
