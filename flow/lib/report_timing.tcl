# ============================================================================
# report_timing.tcl : placed timing at ss_100C_1v60 for one mode
# ============================================================================

source [file join [file dirname [info script]] load_placed.tcl]

set report [open $::env(REPORT) w]
puts $report [format "mode %s  corner ss_100C_1v60  parasitics placement estimate" $::env(MODE)]
puts $report [format "wns %.3f ns" [sta::worst_slack -max]]
puts $report [format "tns %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold_wns %.3f ns" [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 1 -digits 3 >> $::env(REPORT)
