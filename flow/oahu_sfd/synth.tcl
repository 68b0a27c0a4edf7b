# ============================================================================
# synth.tcl : stock synthesis, full adders outside detector and search
# ============================================================================

# A full adder takes 1.2 ns at ss, which suits the correlator's carry-save
# trees but makes the detector's products and the search's adders miss the
# period. The stock script extracts full adders everywhere, so the pass is
# narrowed to the rest of the design before that script runs.
yosys -import
rename extract_fa extract_fa_everywhere
proc extract_fa {args} {
    extract_fa_everywhere {*}$args * c:u_detector.* c:u_first_path.* %u %ci1 %cie* %d
}

source $::env(SCRIPTS_DIR)/synth.tcl
