# ============================================================================
# clock_setup.tcl : approved cells, clock gates cloned at their registers
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

if {[info exists ::env(TRANSPORT_REACH)] && $::env(TRANSPORT_REACH) ne ""} {
    source $::env(FLOW_DIR)/transport.tcl
    transport::place $::env(TRANSPORT_REACH) [expr {[info exists ::env(TRANSPORT_GROUPS)] ? $::env(TRANSPORT_GROUPS) : ""}] \
        [expr {[info exists ::env(TRANSPORT_LOGIC_GROUPS)] ? $::env(TRANSPORT_LOGIC_GROUPS) : ""}]
}

source $::env(FLOW_DIR)/clock_tree.tcl
clock_tree::clone_gates 8
