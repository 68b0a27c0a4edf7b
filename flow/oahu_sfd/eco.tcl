# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

set step_start [clock seconds]
set step_times {}
set route_threads [ord::thread_count]
set_thread_count $::env(ECO_THREADS)

proc step_done {name} {
    set now [clock seconds]
    lappend ::step_times $name [expr {$now - $::step_start}]
    puts [format "eco step %-24s %6d s" $name [expr {$now - $::step_start}]]
    set ::step_start $now
}

# ============================================================================
# Libraries, database and settings
# ============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Approved cells, padding, routing layers and global-route capacity
source $::env(FLOW_DIR)/route.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Hold repair takes its delay cells from every buffer left usable, so the list
# must leave the plain and clock buffers and the dlygate4sd cells, and no other
# delay cell.
set usable {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__*] {
    set name [get_name $cell]
    if {[get_property $cell is_buffer] && $name ni $::env(DONT_USE_CELLS)} {
        lappend usable $name
    }
}
set usable [lsort -unique $usable]
foreach name $usable {
    if {![regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[123])_[0-9]+$} $name]} {
        utl::error FLW 901 "$name is a usable buffer, but hold repair must not use it"
    }
}
if {[lsearch -glob $usable *__dlygate4sd3_1] < 0} {
    utl::error FLW 902 "dlygate4sd3_1 is on the dont-use list, so hold repair has no delay cell"
}

set footprint [expr {$::env(MATCH_CELL_FOOTPRINT) ? "-match_cell_footprint" : ""}]
step_done load

# ============================================================================
# Extraction
# ============================================================================

# Extraction runs in a session of its own (eco_extract.tcl), since OpenRCX
# reorders the wires of the database it extracts and detailed routing then
# stops on some of them (DRT-1010, seen in the first ECO on r11).
proc extract {tag odb} {
    set prefix $::env(RESULTS_DIR)/$tag
    set log $::env(LOG_DIR)/5_eco_extract_$tag.log
    if {[catch {exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix openroad -no_init -no_splash \
                    -threads $::env(ECO_THREADS) -exit $::env(FLOW_DIR)/eco_extract.tcl > $log 2>@1} message]} {
        utl::error FLW 904 "extraction of $odb failed: $message (log $log)"
    }
    foreach corner {slow fast} {
        if {![file exists ${prefix}_$corner.spef]} {
            utl::error FLW 905 "extraction of $odb wrote no ${prefix}_$corner.spef (log $log)"
        }
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

proc figures {} {
    set result {}
    foreach scene {slow fast} {
        dict set result "setup WNS $scene (ns)" [sta::worst_slack -scene $scene -max]
        dict set result "setup TNS $scene (ns)" [sta::total_negative_slack -scene $scene -max]
        dict set result "hold WNS $scene (ns)"  [sta::worst_slack -scene $scene -min]
        dict set result "hold TNS $scene (ns)"  [sta::total_negative_slack -scene $scene -min]
    }
    dict set result "setup endpoints failing" [sta::endpoint_violation_count max]
    dict set result "hold endpoints failing"  [sta::endpoint_violation_count min]
    dict set result "max slew violations"     [sta::max_slew_violation_count]
    dict set result "max cap violations"      [sta::max_capacitance_violation_count]
    dict for {name value} $result {
        puts [format "eco figure %-26s %s" $name [figure_text $name $value]]
    }
    return $result
}

proc figure_text {name value} {
    return [format [expr {[string match "*(ns)" $name] ? "%12.3f" : "%12.0f"}] $value]
}

extract base $::env(ECO_BASE)

# The SDC sets port budgets against the extracted clock arrival, so it is read
# once the SPEF is in.
set ::clock_tree_built 1
read_sdc $::env(OAHU_SDC)

set base_figures [figures]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/base_checks.rpt
step_done extract_base

# ============================================================================
# Repair
# ============================================================================

remove_fillers

# Placed cells and net pins before any change
proc snapshot_cells {} {
    set placed {}
    foreach inst [$::block getInsts] {
        dict set placed [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $placed
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

set placed [snapshot_cells]
set pins_before [snapshot_pins]
step_done snapshot

# Antenna diodes
# Buffering in repair_design loses track of diode pins on the nets it splits
# (ODB-1200), so the diodes leave their nets for the repair. The SPEF is read
# again, which keeps their pins as plain wire nodes.
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set diodes [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "eco took [dict size $diodes] antenna diodes off their nets"
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/base_$corner.spef
}

# The incremental global route follows every change and routes the changed
# nets once, at its end below. In between, the unchanged nets keep the
# extracted parasitics and each changed net gets a placement estimate. With
# the incremental global route as the parasitics source, every timing update
# rerouted the changed nets: on r15 the first update after the slow-net step
# (under remove_buffers) sat in FastRoute's maze routing for over 30 minutes,
# twice.
global_route -start_incremental
grt::have_routes
est::set_parasitics_src placement

# ============================================================================
# Clock leaves
# ============================================================================

# The gated subtrees of r11 drove up to 22 register clock pins from one
# clkbuf_8 over a wide area, and the clock gates' feed nets ran up to 790 um,
# so 112 clock pins broke the 150 ps limit at tt. Each clock buffer that drives
# a register clock pin slower than ECO_CLOCK_SLEW at the slow corner (about
# the tt limit scaled to ss), or any other clock input slower than
# ECO_CLOCK_NET_SLEW (the 0.5 ns limit less a margin), gets a twin on its
# input net: the twin takes the
# half of the loads on the far side of the median along the longer side of
# their box and sits at their centre. A buffer with a single load gets a
# repeater half-way instead, and a buffer that stands further from its loads'
# centre than their box is wide (at least 100 um) gets a repeater at that
# centre: the first ECO found leaf buffers of clk_stage2 520 um from all their
# registers, where a split left the near half on the long wire. Hold repair
# below then sees the new arrivals.
proc clock_loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]
}

set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set slow_drivers {}
set clock_inputs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend clock_inputs $iterm
        }
    }
}
foreach pin [get_pins -hierarchical */CLK] {
    lappend clock_inputs [sta::sta_to_db_pin $pin]
}
# By name, since handles sort differently in every run
set by_name {}
foreach iterm $clock_inputs {
    dict set by_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
}
foreach name [lsort [dict keys $by_name]] {
    set iterm [dict get $by_name $name]
    if {[$iterm getNet] eq "NULL"} {
        continue
    }
    set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set register [string match *df* [[[$iterm getInst] getMaster] getName]]
    set limit [expr {$register ? $::env(ECO_CLOCK_SLEW) : $::env(ECO_CLOCK_NET_SLEW)}]
    if {![string is double -strict $slew] || $slew <= $limit} {
        continue
    }
    set net [$iterm getNet]
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match *clkbuf_* [[[$candidate getInst] getMaster] getName]]} {
            dict set slow_drivers [[$candidate getInst] getName] $candidate
        }
    }
}
set clock_split 0
set clock_repeated 0
dict for {name driver} $slow_drivers {
    set net [$driver getNet]
    set source [[[$driver getInst] findITerm A] getNet]
    set loads [clock_loads $net $driver]
    set twin_name "eco_clk_[incr clock_split]_[string map {\\ {} [ _ ] _ . _ / _} $name]"
    set twin [odb::dbInst_create $block $clock_master $twin_name]
    set twin_net [odb::dbNet_create $block "${twin_name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    lassign [[$driver getInst] getLocation] ax ay
    lassign [centre $loads] cx cy
    set offset [expr {abs($ax - $cx) + abs($ay - $cy)}]
    if {[llength $loads] == 1 || $offset > max($width, 100 * [$block getDbUnitsPerMicron])} {
        incr clock_split -1
        incr clock_repeated
        [$twin findITerm A] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $twin_net
        }
        if {[llength $loads] == 1} {
            $twin setLocation [expr {($ax + $cx) / 2}] [expr {($ay + $cy) / 2}]
        } else {
            $twin setLocation $cx $cy
        }
    } else {
        [$twin findITerm A] connect $source
        set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap load $loads { list $load [lindex [[$load getInst] getLocation] $axis] }]]
        set far [lmap pair [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $pair 0 }]
        foreach load $far {
            $load disconnect
            $load connect $twin_net
        }
        $twin setLocation {*}[centre $far]
    }
    $twin setPlacementStatus PLACED
}
puts "eco split [dict size $slow_drivers] clock nets: $clock_split twin buffers, $clock_repeated repeaters"
step_done clock_leaves

# ============================================================================
# Slow signal nets
# ============================================================================

# The repair before routing sets its margin against an estimate that tracks
# the minimum extraction, and r12 left 1,381 pins over 0.5 ns at ss on 295
# nets, most of them long transport nets whose drivers were already buf_8.
# Each signal net with a load over the limit gets a buf_8 on the net: half-way
# from its driver to the load nearest its loads' centre, taking every load,
# or, where the driver stands among its loads, at the centre of the far half,
# taking that half. The limit (ECO_SLEW) is the sign-off's 0.5 ns less a
# little, since the ECO times the same maximum extraction; at 0.45 ns the
# r12 database gave 859 nets, which would have tripled the reroute.
# Pin positions, since an SRAM's origin lies up to 480 um from its pins
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc pin_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]
}

# A weak driver gets a stronger twin of itself before any buffer. After r21's
# ECO, 81 of the 111 nets still over the slew limit at ss (220 of 291 pins)
# had a weak driver (sdfxtp_1, o21ai_0, xor2_1, a21oi_1; a fifth sdfxtp_4)
# and a buf_8 of one of the two rounds on the net: the buffer's input
# (6.9 fF at ss, four times a buf_2's) kept the driver's own slew over the
# limit on a net that reaches its loads within 39 um (logic, median) or
# 132 um (registers). The driver takes the next strength of its kind on the
# approved list (_0 and _1 to _2, _2 to _4), which at least doubles its drive
# and keeps the load it adds upstream small; the buffer is then a buf_8
# behind a driver of strength 4 or more and a buf_4 behind a weaker one.
proc stronger_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $name -> base strength]} {
        return ""
    }
    if {[regexp {^(clk|dlclkp|sdlclkp|dlygate|dlymetal|conb|diode|fill|tap|decap)} $base]} {
        return ""
    }
    if {$strength >= 4} {
        return ""
    }
    foreach want {2 4} {
        if {$want <= $strength} {
            continue
        }
        set candidate sky130_fd_sc_hd__${base}_$want
        if {$candidate ni $::env(DONT_USE_CELLS) && [[ord::get_db] findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    return ""
}

proc driver_strength {inst} {
    if {[regexp {_([0-9]+)$} [[$inst getMaster] getName] -> strength]} {
        return $strength
    }
    return 0
}

# Repeater chains that cross an SRAM row have their driver in the channel on
# one side and their load on the other, and met1 to met4 are blocked over the
# macro, so the route runs round its side. On r34, 10 of the 30 nets over the
# slew limit were such links, 430 um apart and routed over 900 um (run r35).
# The midpoint of their pins lies on the macro, and legalization then put the
# buffer in one channel, so both halves still crossed the row. Such a buffer
# goes instead to the point of the routed wire farthest from both ends.
proc macro_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The point of a net's routed wire that lies farthest from both ends, off
# every macro. Wire points are taken every 5 um along each segment.
proc route_midpoint {net ax ay cx cy} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set step [expr {5 * [$::block getDbUnitsPerMicron]}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set best {}
    set best_distance -1
    set have_point 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set have_point 0
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {$have_point} {
            set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            set steps [expr {max(1, $length / $step)}]
            for {set i 0} {$i <= $steps} {incr i} {
                set px [expr {$last_x + ($x - $last_x) * $i / $steps}]
                set py [expr {$last_y + ($y - $last_y) * $i / $steps}]
                set distance [expr {min(abs($px - $ax) + abs($py - $ay), abs($px - $cx) + abs($py - $cy))}]
                if {$distance > $best_distance && ![on_macro $px $py]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        set last_x $x
        set last_y $y
        set have_point 1
    }
    return $best
}

set macro_boxes [macro_boxes]

proc slow_nets {prefix report} {
    set_max_transition $::env(ECO_SLEW) [current_design]
    set check_file $::env(REPORTS_DIR)/$report
    report_check_types -max_slew -violators > $check_file
    set_max_transition 0.5 [current_design]
    set slow {}
    set channel [open $check_file]
    while {[gets $channel line] >= 0} {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)} $line -> name]} {
            continue
        }
        if {[set pin [get_pins -quiet $name]] ne ""} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
        } elseif {[set bterm [$::block findBTerm $name]] ne "NULL" && [$bterm getNet] ne "NULL"} {
            # An output port, whose slew the report gives at the pin
            set net [$bterm getNet]
        } else {
            continue
        }
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        # A net that an SRAM drives is left to sram_outputs below, which
        # buffers it at the pin.
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![string match *sram* [[[$driver getInst] getMaster] getName]]} {
            dict set slow [$net getName] $driver
        }
    }
    close $channel
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set weak_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set all 0
    set half 0
    set upsized 0
    set ports 0
    set beside_macro 0
    dict for {name driver} $slow {
        set net   [$driver getNet]
        set loads [clock_loads $net $driver]
        set driver_inst [$driver getInst]
        if {[llength $loads] == 0} {
            # An output port's net: a repeater half-way to the pin drives the
            # port net, and the driver drives the repeater. After r21's ECO,
            # 20 such nets were over the limit (ts_record, whose registers
            # and output buffers stand 540 to 950 um north of their pins on
            # the south edge); this step had left every port net out.
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                continue
            }
            set box [[lindex $bterms 0] getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [pin_xy $driver] ax ay
            set index [expr {$all + $half + $ports + 1}]
            set buffer [odb::dbInst_create $::block $master "${prefix}_$index"]
            set in [odb::dbNet_create $::block "${prefix}_${index}_net"]
            $driver disconnect
            $driver connect $in
            [$buffer findITerm A] connect $in
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {($ax + $px) / 2}] [expr {($ay + $py) / 2}]
            $buffer setPlacementStatus PLACED
            incr ports
            continue
        }
        set stronger [stronger_master $driver_inst]
        if {$stronger ne "" && [$driver_inst swapMaster [[ord::get_db] findMaster $stronger]]} {
            incr upsized
        }
        set xs [lsort -integer [lmap load $loads { lindex [pin_xy $load] 0 }]]
        set ys [lsort -integer [lmap load $loads { lindex [pin_xy $load] 1 }]]
        set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        lassign [pin_xy $driver] ax ay
        lassign [pin_centre $loads] cx cy
        set index [expr {$all + $half + $ports + 1}]
        set buffer_master [expr {[driver_strength $driver_inst] >= 4 ? $master : $weak_master}]
        set buffer [odb::dbInst_create $::block $buffer_master "${prefix}_$index"]
        set out [odb::dbNet_create $::block "${prefix}_${index}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        if {abs($ax - $cx) + abs($ay - $cy) > max($spread, 50 * [$::block getDbUnitsPerMicron])} {
            set moved $loads
            set mx [expr {($ax + $cx) / 2}]
            set my [expr {($ay + $cy) / 2}]
            if {[on_macro $mx $my]} {
                set routed [route_midpoint $net $ax $ay $cx $cy]
                if {$routed ne {}} {
                    lassign $routed mx my
                    incr beside_macro
                }
            }
            $buffer setLocation $mx $my
            incr all
        } else {
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
            set sorted [lsort -integer -index 1 [lmap load $loads { list $load [lindex [pin_xy $load] $axis] }]]
            set moved [lmap pair [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $pair 0 }]
            $buffer setLocation {*}[pin_centre $moved]
            incr half
        }
        foreach load $moved {
            $load disconnect
            $load connect $out
        }
        $buffer setPlacementStatus PLACED
    }
    puts "eco slow signal nets ($prefix): [dict size $slow], $upsized drivers resized, $all buffers for every load ($beside_macro on the route beside a macro), $half for the far half, $ports half-way to an output pin"
    return [expr {$all + $half + $ports}]
}

set slow_round1 [slow_nets eco_slew eco_slew_violators.rpt]
step_done slow_signals

# ============================================================================
# SRAM outputs
# ============================================================================

# The SRAM's Liberty limits the load on its outputs (27.56 fF on dout0 and
# dout1), the top of its characterized range. The repair on the global routes
# holds them 10% under it on an estimate, and the detailed router can lengthen
# a read-data net past that: on r40 u_accumulator.u_cir5.read_data[9] ran
# 145 um to its mux, a 42 um detour among them, and loaded dout1[9] with
# 35.2 fF at ss. Each SRAM output whose net loads it with more than
# ECO_SRAM_CAP percent of the limit at either corner, on the extraction, gets
# a buf_4 just outside the macro on the pin's side, which takes the whole net,
# so that the pin drives only the short stub to the buffer. A net whose only
# load is already a buffer within 20 um of the pin is printed and left.
proc sram_cap_limit {} {
    set limit {}
    foreach lib $::env(ADDITIONAL_LIBS) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)} $text]} {
            utl::error FLW 906 "$lib gives its capacitance in a unit other than 1 pF"
        }
        foreach {all value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
            set limit [expr {$limit eq {} ? $value : min($limit, $value)}]
        }
    }
    if {$limit eq {}} {
        utl::error FLW 907 "no max_capacitance in $::env(ADDITIONAL_LIBS)"
    }
    return [expr {$limit * 1.0e-12}]
}

proc sram_outputs {prefix} {
    set limit [sram_cap_limit]
    set threshold [expr {$limit * $::env(ECO_SRAM_CAP) / 100.0}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set dbu [$::block getDbUnitsPerMicron]
    set scenes [lmap name {slow fast} { sta::find_scene $name }]
    set added 0
    set left 0
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match *sram* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        set inst [$::block findInst $name]
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
                continue
            }
            set pin_name "$name/[[$iterm getMTerm] getName]"
            set sta_net [get_nets -of_objects [get_pins $pin_name]]
            set cap 0.0
            foreach scene $scenes {
                set cap [expr {max($cap, [sta::Net_capacitance $sta_net $scene max])}]
            }
            if {$cap <= $threshold} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend loads $other
                }
            }
            if {[llength $loads] == 1} {
                set load [lindex $loads 0]
                lassign [$load getAvgXY] found lx ly
                if {[string match *__buf_* [[[$load getInst] getMaster] getName]] && abs($lx - $x) + abs($ly - $y) <= 20 * $dbu} {
                    puts [format "eco sram output left: %s %.2f fF, its only load the buffer %s beside the pin" \
                              $pin_name [expr {$cap * 1e15}] [[$load getInst] getName]]
                    incr left
                    continue
                }
            }
            set sides [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 10 * $dbu}]] \
                            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 7 * $dbu}]] \
                            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 10 * $dbu}] $y] \
                            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 7 * $dbu}] $y]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
            set label "${prefix}_[incr added]"
            set buffer [odb::dbInst_create $::block $master $label]
            set stub [odb::dbNet_create $::block "${label}_net"]
            $iterm disconnect
            $iterm connect $stub
            [$buffer findITerm A] connect $stub
            [$buffer findITerm X] connect $net
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            puts [format "eco sram output buffered: %s %.2f fF (limit %.2f), %s at %.1f %.1f" $pin_name [expr {$cap * 1e15}] \
                      [expr {$limit * 1e15}] $label [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
        }
    }
    puts "eco sram outputs ($prefix): $added buffered over [format %.2f [expr {$threshold * 1e15}]] fF, $left left"
    return $added
}

set sram_round1 [sram_outputs eco_sram]
step_done sram_outputs

# No repair_design here. In the first full ECO on r11 it buffered 472 nets
# and reported none left, but its wire buffers ended up beside their
# drivers (wire13026, a buf_1, 790 um from its load with 13 diodes), and the
# extraction after routing found 1,537 slew and 106 capacitance violations
# against 1,418 and 9 before.

# Hold buffers on failing setup paths
# A hold buffer goes only where the hold slack through it, less its own
# shortest delay, stays above the hold margin, so hold repair has nothing to
# put back. An unconstrained pin reports no number and counts as met.
proc pin_slack {pin property} {
    set slack [get_property $pin $property]
    return [expr {[string is double -strict $slack] ? $slack : 1.0e30}]
}

# All are removed in one call: each remove_buffers updates the parasitics of
# its nets by an incremental global route, and one call per buffer ran over
# 30 minutes on r15.
set removable {}
foreach inst [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlygate4sd*" *] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[pin_slack $output slack_max] >= 0} {
        continue
    }
    set delay 0.0
    foreach edge [get_timing_edges -of_objects $inst] {
        set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
    if {[pin_slack $output slack_min] - $delay > $::env(ECO_HOLD_MARGIN)} {
        lappend removable $inst
    }
}
if {[llength $removable] > 0} {
    remove_buffers {*}$removable
}
puts "eco removed [llength $removable] hold buffers from failing setup paths"
step_done remove_hold_buffers

# Buffer removal in setup repair merges routed nets, which the incremental
# global route cannot follow (GRT-0013), so it is left out. remove_buffers
# above does not hit this. With 662 failing endpoints on r13, setup repair
# ran for more than half an hour without finishing one reporting interval, so
# beyond ECO_SETUP_ENDPOINTS the miss goes back to the stages before routing.
set setup_failing [sta::endpoint_violation_count max]
if {$setup_failing <= $::env(ECO_SETUP_ENDPOINTS)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_PERCENT) \
        -skip_buffer_removal {*}$footprint -verbose
} else {
    puts "eco left setup repair out: $setup_failing endpoints fail, more than ECO_SETUP_ENDPOINTS ($::env(ECO_SETUP_ENDPOINTS))"
}
step_done repair_setup

# Hold: a delay cell on each failing endpoint's own pin
# repair_timing -hold on r13's routed database (108 endpoints under the
# 0.05 ns margin on extracted parasitics) ran 27 minutes without finishing
# its first interval. Each data pin under the hold margin at either corner
# gets a dlygate4sd1_1 beside it (Liberty, one small load: 0.33 ns at ss,
# 0.11 ns at ff) where its setup slack exceeds 0.6 ns, a buf_1 (0.10 and
# 0.035 ns) where it exceeds 0.25 ns, and nothing where it is less, which is
# printed. Three rounds at most.
proc hold_fix {margin {prefix eco_hold}} {
    global block
    set inserted 0
    set skipped {}
    for {set round 1} {$round <= 3} {incr round} {
        set failing {}
        foreach pin [all_registers -data_pins] {
            set hold [pin_slack $pin slack_min]
            if {$hold < $margin} {
                lappend failing [list $pin $hold [pin_slack $pin slack_max]]
            }
        }
        puts "eco hold round $round: [llength $failing] data pins under the $margin ns margin"
        if {[llength $failing] == 0} {
            break
        }
        set skipped {}
        foreach entry $failing {
            lassign $entry pin hold setup
            if {$setup > 0.6} {
                set cell sky130_fd_sc_hd__dlygate4sd1_1
            } elseif {$setup > 0.25} {
                set cell sky130_fd_sc_hd__buf_1
            } else {
                lappend skipped [format "%s hold %.3f setup %.3f" [get_full_name $pin] $hold $setup]
                continue
            }
            set name [get_full_name $pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                lappend skipped "$name not found in the database"
                continue
            }
            # At the pin itself: an SRAM's origin lies up to 480 um from its
            # pins, and on r16 delay cells placed there drove addr1 and csb1
            # of u_cir2 and u_cir5 at up to 3.45 ns of slew.
            lassign [$iterm getAvgXY] found x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
            incr inserted
        }
        if {[llength $skipped] == [llength $failing]} {
            break
        }
    }
    puts "eco hold: $inserted delay cells inserted, [llength $skipped] pins left without room for one"
    foreach line $skipped {
        puts "eco hold left: $line"
    }
    return $inserted
}
hold_fix $::env(ECO_HOLD_MARGIN)
step_done repair_hold

# ============================================================================
# Legalization
# ============================================================================

# Cells the repair left alone are locked, so legalization moves only the new
# and resized ones.
proc legalize_changes {placed} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            continue
        }
        lassign [dict get $placed $name] master location orient status
        if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco legalized with [llength $locked] cells locked"

    set added {}
    set resized {}
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $placed $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $inst
        }
    }
    set removed [expr {[dict size $placed] + [llength $added] - [llength [$::block getInsts]]}]
    return [list $added $resized $moved $removed]
}

lassign [legalize_changes $placed] added resized moved removed
step_done legalize

# ============================================================================
# Routing
# ============================================================================

global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

# Each diode rejoins the net that now holds the nearest pin of its old net. A
# diode whose old net lost every other pin is removed.
proc pin_location {pin} {
    set separator [string last / $pin]
    if {$separator < 0} {
        set bterm [$::block findBTerm $pin]
        if {$bterm eq "NULL"} {
            return {}
        }
        set box [$bterm getBBox]
        return [list [$bterm getNet] [$box xMin] [$box yMin]]
    }
    set inst [$::block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL" || [dict exists $::diodes [$inst getName]]} {
        return {}
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    return [list [$iterm getNet] {*}[$inst getLocation]]
}

set dropped_diodes 0
dict for {name connection} $diodes {
    lassign $connection terminal old_net
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set target NULL
    set best 0
    foreach pin [dict get $pins_before $old_net] {
        set found [pin_location $pin]
        if {$found eq {}} {
            continue
        }
        lassign $found net pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$target eq "NULL" || $distance < $best} {
            set target $net
            set best $distance
        }
    }
    if {$target eq "NULL"} {
        odb::dbInst_destroy $inst
        incr dropped_diodes
    } else {
        [$inst findITerm $terminal] connect $target
    }
}
puts "eco removed $dropped_diodes antenna diodes without a net"

# Nets on a changed cell or with a changed pin set
proc changed_nets {pins_before cells} {
    set changed {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed $name]} {
            continue
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    puts "eco changed [dict size $changed] nets"
    return $changed
}

# Only the changed nets lose their wires; the router keeps every other net's
# wires and routes the changed ones on the guides of the incremental global
# route. A trial on the r10 final database with one net cleared started from 2
# violations and ended clean in 12 minutes on 3 threads (run r11).
proc clear_wires {changed} {
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set changed [changed_nets $pins_before [concat $added $resized $moved]]
clear_wires $changed
step_done global_route

proc route {} {
    set_thread_count $::route_threads
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
    set_thread_count $::env(ECO_THREADS)
}

# repair_antennas routes the diode nets in a global route of its own, which
# marks its guides over capacity as congested, and the detailed router then
# stops on them (DRT-0352, in the ECO on r36's database, with 299 nets
# rerouted after 429 diodes). grt::set_allow_congestion before the repair did
# not prevent it. The flag has no setter, so each such guide is written again
# without it, as the ECO's own global routes (-allow_congestion) leave them.
proc clear_congested_guides {} {
    set cleared 0
    foreach net [$::block getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} {
                continue
            }
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    puts "eco cleared the congested mark of $cleared guides"
}

# Detailed route, then antenna repair and route again, three rounds at most.
# The diodes take the 30% ratio margin of the global route's repair: without
# it the ECO on r15's routed database still left one net over after three
# rounds.
proc route_clean {} {
    route
    set rounds 0
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
    while {$antennas > 0 && $rounds < 3} {
        repair_antennas -ratio_margin 30
        clear_congested_guides
        route
        incr rounds
        set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
    }
    if {![design_is_routed]} {
        utl::error FLW 903 "the ECO left unrouted nets"
    }
    set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    return [list $antennas $rounds $violations]
}

lassign [route_clean] antennas antenna_rounds route_violations
step_done detailed_route

# ============================================================================
# Hold on the extracted routing
# ============================================================================

# The repair above times its changed nets on placement estimates. On r15's
# routed database the result then missed hold by up to 0.225 ns at ss on
# 11 scan inputs of the bank read registers, behind the clock twins and
# despite their delay cells, and on r16's one buffer a net left 362 pins
# over the slew limit. A second round reads the extraction of the routed
# database, buffers the nets still slow and the SRAM outputs still loaded
# over their share, repairs setup under its own margin (below) and pads the
# hold still short.
write_db $::env(RESULTS_DIR)/5_eco_round1.odb
extract round1 $::env(RESULTS_DIR)/5_eco_round1.odb
set placed_round1 [snapshot_cells]
set pins_round1 [snapshot_pins]
step_done extract_round1

global_route -start_incremental
est::set_parasitics_src placement
set slow_round2 [slow_nets eco_slew2 eco_slew_violators_round2.rpt]
set sram_round2 [sram_outputs eco_sram2]
# The second setup repair times its changes and the second route's on
# placement estimates, and the extraction after that route reads less
# (0.045 ns on r40's worst path). It therefore runs wherever the worst slack
# is under ECO_SETUP_MARGIN2, failing or not, and aims at that margin.
set setup_wns2 [sta::worst_slack -max]
set setup_round2 [sta::endpoint_violation_count max]
set setup_repair2 0
if {$setup_wns2 < $::env(ECO_SETUP_MARGIN2) && $setup_round2 <= $::env(ECO_SETUP_ENDPOINTS)} {
    puts [format "eco second setup repair: worst slack %.3f ns, %d endpoints failing" $setup_wns2 $setup_round2]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN2) -repair_tns $::env(ECO_TNS_PERCENT) \
        -skip_buffer_removal {*}$footprint -verbose
    set setup_repair2 1
} elseif {$setup_wns2 < $::env(ECO_SETUP_MARGIN2)} {
    puts "eco left the second setup repair out: $setup_round2 endpoints fail, more than ECO_SETUP_ENDPOINTS ($::env(ECO_SETUP_ENDPOINTS))"
}
set hold_round2 [hold_fix $::env(ECO_HOLD_MARGIN) eco_hold2]
if {$slow_round2 + $sram_round2 + $setup_repair2 + $hold_round2 > 0} {
    lassign [legalize_changes $placed_round1] added2 resized2 moved2 removed2
    global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
    set changed2 [changed_nets $pins_round1 [concat $added2 $resized2 $moved2]]
    clear_wires $changed2
    lassign [route_clean] antennas rounds2 route_violations
    incr antenna_rounds $rounds2
    lappend added {*}$added2
    lappend resized {*}$resized2
    lappend moved {*}$moved2
    incr removed $removed2
    set changed [dict merge $changed $changed2]
} else {
    global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
}
step_done repair_hold_extracted

# ============================================================================
# Fill and write
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
step_done write

# ============================================================================
# Figures after the ECO
# ============================================================================

# The database is written by now. The first full ECO on r11 stopped in this
# part on 'invalid command name "diodes"', which none of these lines explains
# when run alone with stand-in values, so a failure here prints its whole Tcl
# trace before the run fails.
if {[catch {
    extract eco $::env(RESULTS_DIR)/6_1_fill.odb
    set eco_figures [figures]
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_checks.rpt
    step_done extract_eco

    set report [open $::env(REPORTS_DIR)/eco.rpt w]
    puts $report [format "%-26s %12s %12s" figure base eco]
    dict for {name value} $base_figures {
        puts $report [format "%-26s %s %s" $name [figure_text $name $value] [figure_text $name [dict get $eco_figures $name]]]
    }
    puts $report ""
    foreach {name count} [list "cells added" [llength $added] "cells resized" [llength $resized] \
                              "cells moved" [llength $moved] "cells removed" $removed \
                              "hold buffers removed" [llength $removable] "slow-net buffers" $slow_round1 \
                              "slow-net buffers, second round" $slow_round2 \
                              "SRAM output buffers" $sram_round1 "SRAM output buffers, second round" $sram_round2 \
                              "setup endpoints, second round" $setup_round2 "setup repairs, second round" $setup_repair2 \
                              "hold cells, second round" $hold_round2 \
                              "nets changed" [dict size $changed] \
                              "route violations" $route_violations "antenna violations" $antennas \
                              "antenna rounds" $antenna_rounds] {
        puts $report [format "%-26s %12d" $name $count]
    }
    puts $report ""
    foreach {name seconds} $step_times {
        puts $report [format "step %-21s %12d s" $name $seconds]
    }
    close $report

    set report [open $::env(REPORTS_DIR)/eco_cells.rpt w]
    foreach {kind cells} [list added $added resized $resized moved $moved] {
        foreach inst $cells {
            puts $report [format "%-8s %-40s %s" $kind [$inst getName] [[$inst getMaster] getName]]
        }
    }
    close $report
} message]} {
    puts "eco: figures after the ECO failed: $::errorInfo"
    exit 1
}
