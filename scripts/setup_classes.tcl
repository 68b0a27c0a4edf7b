# ============================================================================
# setup_classes.tcl : failing setup endpoints of a routed database by class
# ============================================================================
# Usage, from the project's root:
#   ODB=<routed .odb> SPEF=<slow-corner .spef> MODE=func OUT=<summary file> \
#       openroad -exit -no_splash scripts/setup_classes.tcl
# Times the database at ss_100C_1v60 with the given SPEF, propagated clocks
# and the mode's SDC, writes OpenSTA's summary of every endpoint with
# negative setup slack to OUT, and groups the endpoints by the register
# group of their start and end points (the instance name without indices,
# clone numbers and the synthesised cell suffix). Prints one line per class:
# worst slack, endpoints, class. The run records classify misses by it.

foreach v {ODB SPEF MODE OUT} {
    if {![info exists ::env($v)]} { error "setup_classes: set $v" }
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/oahu_sfd.$::env(MODE).sdc
read_spef $::env(SPEF)

proc group_of {name} {
    if {[llength [get_ports -quiet $name]]} {
        return "port:[regsub -all {\[[0-9]+\]} $name {}]"
    }
    set inst [regsub {/[^/]+$} $name {}]
    set inst [regsub {\$_[A-Z0-9_]+_$} $inst {}]
    set inst [regsub -all {\\?\[[0-9]+\\?\]} $inst {}]
    set inst [regsub -all {_clone_[0-9]+} $inst {}]
    return $inst
}

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -digits 3 -format summary > $::env(OUT)
set total 0
set f [open $::env(OUT)]
foreach line [split [read $f] "\n"] {
    # start pin (cell) end pin (cell) slack; headers and rules differ
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} continue
    lassign $line from - to - s
    set key "[group_of $from] -> [group_of $to]"
    if {![info exists count($key)]} { set count($key) 0; set worst($key) $s }
    incr count($key)
    incr total
    if {$s < $worst($key)} { set worst($key) $s }
}
close $f
if {$total == 0 && [sta::worst_slack -max] < 0} {
    error "setup_classes: no endpoint read from the summary, but WNS is [sta::worst_slack -max]"
}
puts [format "setup_classes: %d endpoints with negative slack, worst %.3f ns" $total [sta::worst_slack -max]]
set rows {}
foreach key [array names count] { lappend rows [list $worst($key) $count($key) $key] }
foreach row [lsort -real -index 0 $rows] {
    lassign $row s n key
    puts [format "%8.3f %5d  %s" $s $n $key]
}
