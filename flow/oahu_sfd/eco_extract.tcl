# ============================================================================
# eco_extract.tcl : OpenRCX extraction of one database, in a session of its own
# ============================================================================

# OpenRCX reorders the wires it extracts, and detailed routing then reads some
# of them as non-orthogonal (DRT-1010). The ECO therefore extracts in this
# separate session and only reads the SPEF files it writes.

read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]

# The tech LEF gives the cuts no resistance, so the kit's values per cut are
# set for OpenRCX.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner model} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
    foreach net [[ord::get_db_block] getNets] {
        $net destroyParasitics
    }
}
