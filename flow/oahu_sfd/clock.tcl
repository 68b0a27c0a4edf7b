# ============================================================================
# clock.tcl : constraints on the built tree, then repair
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again once the tree
# exists. The flow has dropped SDC_FILE by now, hence OAHU_SDC.
set ::clock_tree_built 1
read_sdc $::env(OAHU_SDC)

repair_timing_helper
detailed_placement
