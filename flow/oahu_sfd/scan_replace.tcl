# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0

# Each D flop becomes sdfxtp of the same drive, with scan enable on SCE. SCD
# takes the flop's own output until the chains are stitched after placement.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $master -> drive]} {
        continue
    }
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive] $name]
    foreach pin {D CLK Q} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan findITerm SCE] connect $scan_net
    if {[dict get $nets Q] ne "NULL"} {
        [$scan findITerm SCD] connect [dict get $nets Q]
    } else {
        [$scan findITerm SCD] connect $scan_net
    }
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *sdfxtp* [$master getName]] && ![string match *sdlclkp* [$master getName]]} {
        utl::warn FLW 1 "[$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "Scan replacement: $swapped flops swapped, $plain left without scan"
