# ============================================================================
# hold_area.tcl : hold-buffer area as a share of cell area
# ============================================================================

# Every cell that hold repair inserts is counted. The flow names them
# hold<N> (repair_timing), hold_local_<N> (the clock stage's delay cells at
# the pin) and eco_hold_<N> or eco_hold2_<N> (the ECO's rounds), and any
# dlygate4sd or dlymetal cell is counted too, since only hold repair places
# them. A top-level name with "hold" in it that none of these classes takes
# fails the check, because it would be a hold cell counted nowhere. Cell area
# counts every standard cell but taps, fill and decap, and no macro.
read_db $::env(ODB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 8.0}]

set classes {
    repair_timing {^hold\d+$}
    hold_local    {^hold_local_\d+$}
    eco_hold      {^eco_hold_\d+$}
    eco_hold2     {^eco_hold2_\d+$}
    delay_cell    {}
}

# HOLD_CLASSES_DROP leaves classes out, for the check's bad input.
if {[info exists ::env(HOLD_CLASSES_DROP)]} {
    foreach label $::env(HOLD_CLASSES_DROP) {
        dict unset classes $label
    }
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set hold_classes {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_ANTENNACELL}} {
        continue
    }
    if {[string match *__decap_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set class ""
    foreach {label pattern} $classes {
        if {$pattern ne "" && [regexp $pattern $name]} {
            set class $label
            break
        }
    }
    if {$class eq "" && [dict exists $classes delay_cell] && [regexp {__(dlygate4sd|dlymetal)} [$master getName]]} {
        set class delay_cell
    }
    if {$class eq "" && [regexp {^[^./]*hold[^./]*$} $name]} {
        lappend unknown $name
    }
    if {$class ne ""} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
        dict incr hold_classes $class
    }
}

# A database without cells cannot be judged.
if {$cell_area == 0.0} {
    puts "HOLD AREA FAIL: no standard cells in $::env(ODB)"
    exit 1
}
if {[llength $unknown] > 0} {
    puts "HOLD AREA FAIL: [llength $unknown] cells named like hold cells in no class, first [lindex $unknown 0]"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
foreach {name count} $hold_classes {
    puts [format "  %-36s %6d" $name $count]
}
foreach {name count} $hold_masters {
    puts [format "  %-36s %6d" $name $count]
}
puts [format "hold buffers %d, %.0f um2 of %.0f um2 cell area: %.2f%% (limit %.1f%%)" \
          $hold_count $hold_area $cell_area $share $limit]
if {$share >= $limit} {
    puts "HOLD AREA FAIL"
    exit 1
}
puts "HOLD AREA PASS"
