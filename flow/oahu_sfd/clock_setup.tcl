# ============================================================================
# clock_setup.tcl : approved cells, clock gates cloned at their registers
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

source $::env(FLOW_DIR)/clock_tree.tcl
clock_tree::clone_gates 8
