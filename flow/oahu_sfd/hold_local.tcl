# ============================================================================
# hold_local.tcl : hold delay cells at the pins that need them, before repair
# ============================================================================
# The SRAM read registers are clocked READ_LEAD ahead of the others, so their
# short paths miss hold at ff. repair_timing pads hold at the driver where it
# can, so the delay sits on every path of the register: on r28's global
# route 282 of 426 hold cells stood on a register's output, 73 of them on a
# bank read register (u_accumulator.bank_pins) and 63 on a delay-buffer read
# register (u_delay.y_delayed), and the path from bank_pins[2][16] to
# u_detector.magnitude_s8[2][9], the worst at -0.906 ns, carried three hold
# cells worth 2.84 ns at ss. The tree stage's repair placed them on
# placement parasitics, where those long paths still had slack.
#
# Before the stage's repair, every D and SCD pin under the hold margin whose
# setup slack leaves room for a dlygate4sd3_1 (about 1.0 ns at ss and
# 0.35 ns at ff) plus HOLD_LOCAL_SETUP_RESERVE gets one at the pin itself,
# for up to four rounds. What is left goes to repair_timing as before.

namespace eval hold_local {}

proc hold_local::slack {pin property} {
    set value [get_property $pin $property]
    expr {[string is double -strict $value] ? $value : 1.0e30}
}

proc hold_local::fix {margin reserve} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell sky130_fd_sc_hd__dlygate4sd3_1
    set inserted 0
    for {set round 1} {$round <= 4} {incr round} {
        set failing 0
        set added 0
        set tight 0
        foreach pin [all_registers -data_pins] {
            set name [get_full_name $pin]
            if {![regexp {/(D|SCD)$} $name]} {
                continue
            }
            set hold [slack $pin slack_min]
            if {$hold >= $margin} {
                continue
            }
            incr failing
            if {[slack $pin slack_max] < 1.1 + $reserve} {
                incr tight
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_local_$inserted -net_name hold_local_${inserted}_net
            incr inserted
            incr added
        }
        utl::info FLW 70 "hold at the pin, round $round: $failing D and SCD pins under $margin ns, $added delay cells, $tight without the setup room"
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
    return $inserted
}
