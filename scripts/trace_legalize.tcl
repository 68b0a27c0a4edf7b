# ============================================================================
# trace_legalize.tcl : where one cell stands around each legalization of the
# clock stage
# ============================================================================

# A probe for run records, given to the clock stage as its PRE_CTS_TCL in a
# work folder of its own (a copy of the placed results): it wraps
# detailed_placement so that each call prints the cell TRACE_INST's place
# before and after, with the procedure that called it, then sources the
# stage's own clock_setup.tcl.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/oahu_sfd/config.mk \
#       WORK_HOME=<copy> PRE_CTS_TCL=$PWD/scripts/trace_legalize.tcl \
#       TRACE_INST=_074187_ do-4_1_cts
proc ::trace_mux {tag} {
    set inst [[ord::get_db_block] findInst $::env(TRACE_INST)]
    if {$inst eq "NULL"} { puts "TRACE $tag $::env(TRACE_INST) gone"; return }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "TRACE %-40s %s at %.1f %.1f" $tag $::env(TRACE_INST) [expr {$x/double($dbu)}] [expr {$y/double($dbu)}]]
}
if {[info commands ::orig_detailed_placement] eq ""} {
    rename ::detailed_placement ::orig_detailed_placement
    proc ::detailed_placement {args} {
        set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : "top"}]
        ::trace_mux "before dpl ($caller)"
        ::orig_detailed_placement {*}$args
        ::trace_mux "after dpl ($caller)"
    }
}
::trace_mux "stage start"
source $::env(FLOW_DIR)/clock_setup.tcl
