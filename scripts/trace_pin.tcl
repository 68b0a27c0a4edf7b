# ============================================================================
# trace_pin.tcl : one SRAM output's net in a database, load by load
# ============================================================================

# A probe for run records: each load of the net on INST/PIN with its origin,
# its pin and their distance from the SRAM pin, following buffers up to three
# levels.
#   ODB=... INST=u_accumulator.u_cir5.u_macro PIN='dout1[9]' \
#       openroad -no_init -exit scripts/trace_pin.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(INST)]
set iterm [$inst findITerm $::env(PIN)]
lassign [$iterm getAvgXY] f px py
set net [$iterm getNet]
puts "db $::env(ODB)"
puts "pin [expr {$px/double($dbu)}] [expr {$py/double($dbu)}] net [$net getName]"
proc walk {net px py depth} {
    global dbu
    foreach o [$net getITerms] {
        set i [$o getInst]
        if {![$o isInputSignal]} continue
        lassign [$i getLocation] x y
        lassign [$o getAvgXY] f ox oy
        puts [format "%*s %-50s %-28s %-4s origin %.1f %.1f pin %.1f %.1f dist(origin) %.1f dist(pin) %.1f %s" $depth "" [$i getName] [[$i getMaster] getName] [[$o getMTerm] getName] \
            [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [expr {$ox/double($dbu)}] [expr {$oy/double($dbu)}] \
            [expr {(abs($x-$px)+abs($y-$py))/double($dbu)}] [expr {(abs($ox-$px)+abs($oy-$py))/double($dbu)}] [$i getPlacementStatus]]
        set m [[$i getMaster] getName]
        if {[string match *buf* $m] && $depth < 6} {
            set out [$i findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { walk [$out getNet] $px $py [expr {$depth+2}] }
        }
    }
}
walk $net $px $py 1
