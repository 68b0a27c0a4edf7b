# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed database
# ============================================================================

source [file join [file dirname [info script]] load_placed.tcl]
set block    [ord::get_db_block]
set failures 0

# Constraints
set setup_log [file join [file dirname $::env(ODB)] check_setup_$::env(MODE).txt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_log
if {[file size $setup_log]} {
    puts "FAIL  check_setup ($::env(MODE)), see $setup_log"
    incr failures
}

# Macros
set dbu  [$block getDbUnitsPerMicron]
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL  macro $name is [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL  macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "FAIL  macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            puts "FAIL  macro $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}

# Supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    puts "FAIL  $open supply pins are unconnected"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  power grid of $net: $message"
        incr failures
    }
}

puts [expr {$failures ? "ci_checks $::env(MODE): $failures FAILED" : "ci_checks $::env(MODE): passed"}]
exit [expr {$failures ? 1 : 0}]
