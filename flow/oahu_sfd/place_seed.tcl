# ============================================================================
# place_seed.tcl : start of the timing-driven global placement
#
# Run r19 placed the RTL after freeze from synthesis with the flow's usual
# start (every cell at the centre, then a quadratic solve), and the timing-driven
# placement put the correlator into the hub (its centroid at 1881,522 um
# against 839,234 in r15); global routing then ended with 136 overflows and
# setup read -3.540 ns before repair (r16 from r15's placement: -1.605). The
# placement is chaotic in small netlist changes, so it now starts from a plan:
#
#   1. Every register named in place_plan.txt (written by scripts/place_plan.tcl
#      from r15's placed database) is put at its planned place and held there.
#   2. A quadratic solve (the placer's initial placement alone) places every
#      other cell between the registers, the macros and the pins.
#   3. The flow's global placement starts from this state
#      (-skip_initial_place) rather than from the centre. With PLACE_SEED_HOLD
#      at 1 the planned registers stay where the plan puts them until it ends,
#      and legalization moves them to the nearest free sites; otherwise they
#      are released before it.
#
# Steps 1 and 2 run inside the flow's call of global_placement, after its
# buffer removal and port buffering (see the wrapper at the end).
#
# Registers without a plan entry (new in the RTL) are placed by step 2.
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

namespace eval place_seed {
    variable plan_file $::env(FLOW_DIR)/place_plan.txt
}

proc place_seed::base_name {name} {
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    return $name
}

proc place_seed::group_name {name} {
    if {[regexp {^(.*)\\\[([0-9]+)\\\]$} $name -> stem index]} { return [list $stem $index] }
    return [list $name 0]
}

proc place_seed::read_plan {} {
    variable plan_file
    variable groups
    variable registers
    array unset groups
    array unset registers
    set f [open $plan_file]
    set n 0
    while {[gets $f line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            G { lassign $fields - name x y; set groups($name) [list $x $y] }
            R { lassign $fields - name x y; set registers($name) [list $x $y] }
            default { close $f; utl::error FLW 901 "place_plan.txt: unparsed line: $line" }
        }
        incr n
    }
    close $f
    if {$n == 0} { utl::error FLW 902 "place_plan.txt holds no entries" }
    return $n
}

# Puts the planned registers at their places, FIRM; returns them.
proc place_seed::place_registers {} {
    variable groups
    variable registers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set held {}
    set unplanned 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getType] ne "CORE"} continue
        if {[$inst isFixed]} continue
        set name [base_name [$inst getName]]
        set offset {0 0}
        if {[info exists registers($name)]} {
            lassign $registers($name) x y
        } else {
            lassign [group_name $name] stem index
            if {![info exists groups($stem)]} { incr unplanned; continue }
            lassign $groups($stem) x y
            # members of one group side by side, 3 um apart, 8 to a row
            set offset [list [expr {(($index % 8) - 3.5) * 3.0}] [expr {((($index / 8) % 8) - 3.5) * 3.0}]]
        }
        set w [$master getWidth]
        set h [$master getHeight]
        set lx [expr {round(($x + [lindex $offset 0]) * $dbu) - $w / 2}]
        set ly [expr {round(($y + [lindex $offset 1]) * $dbu) - $h / 2}]
        set lx [expr {max([$core xMin], min($lx, [$core xMax] - $w))}]
        set ly [expr {max([$core yMin], min($ly, [$core yMax] - $h))}]
        $inst setLocation $lx $ly
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    utl::info FLW 903 "place_seed: [llength $held] registers at their planned places, $unplanned without a plan entry"
    return $held
}

proc place_seed::seed {} {
    set entries [read_plan]
    utl::info FLW 904 "place_seed: $entries plan entries"
    set held [place_registers]
    if {[llength $held] == 0} { utl::error FLW 905 "place_seed: no register matched the plan" }
    log_cmd ::global_placement -skip_nesterov_place -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
    return $held
}

proc place_seed::release {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# The flow's script removes the synthesis buffers, buffers the ports and then
# calls global_placement with -force_center_initial_place, which would put
# every cell at the core centre before the Nesterov placement. The command is
# wrapped for that one call: the seed runs on the netlist as the placement
# sees it, and the placement then starts from the seed without the centring.
rename ::global_placement ::place_seed::flow_global_placement
proc ::global_placement {args} {
    # the flow's command back in place, for the seed's solve and the placement
    rename ::global_placement {}
    rename ::place_seed::flow_global_placement ::global_placement
    set held [place_seed::seed]
    set hold [expr {[env_var_or_empty PLACE_SEED_HOLD] eq "1"}]
    if {!$hold} { place_seed::release $held }
    set i [lsearch -exact $args -force_center_initial_place]
    if {$i >= 0} { set args [lreplace $args $i $i] }
    utl::info FLW 906 "place_seed: global_placement $args -skip_initial_place, planned registers [expr {$hold ? {held} : {free}}]"
    ::global_placement {*}$args -skip_initial_place
    if {$hold} { place_seed::release $held }
}
