# ============================================================================
# oahu_sfd.sdc : oahu_sfd constraints for the flow and both modes
# ============================================================================

# The flow reads this file alone, with scan_en and test_mode left free so that
# shift paths get hold repair. The mode files set sdc_mode and add case analysis.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
    set sample_period 40.0
    set fabric_period 40.0
    set sample_setup  0.6
} else {
    set sample_period 12.019
    set fabric_period 20.0
    set sample_setup  0.36
}

create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name hclk       -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup $sample_setup [get_clocks clk_sample]
set_clock_uncertainty -setup 0.6           [get_clocks hclk]
set_clock_uncertainty -hold  0.05          [get_clocks {clk_sample hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Test controls
# ============================================================================

# Test mode is static in both modes and scan enable is static in functional
# mode, so they are held by case analysis there. Scan enable stays free in
# shift mode, where its tree to every SCE pin is timed (see Scan ports).
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set clock_ports  [get_ports {clk_sample hclk}]
set sample_ports [get_ports {fe_*}]
set other_inputs [get_ports {rst_sample_n tb_time* ts_ready hsel haddr* htrans* hwrite hsize* hwdata* hready
                             hresetn scan_en test_mode scan_in*}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $sample_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $other_inputs
set_load 0.010 $sample_ports
set_load 0.020 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical Liberty view, so its arcs carry 10% each way.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ============================================================================
# Slew limit
# ============================================================================

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, and the SRAM pins are held
# to this design limit instead, the SRAM Liberty's own default.
set_max_transition 0.5 [current_design]

# ============================================================================
# Sample clock interfaces
# ============================================================================

set sample_clock [at_mean_arrival clk_sample]

if {$sdc_mode eq "shift"} {
    set sample_in  [expr {0.4 * $sample_period}]
    set sample_out [expr {0.4 * $sample_period}]
    set_input_delay  {*}$sample_clock -min 0.0         [get_ports {fe_* rst_sample_n tb_time* ts_ready}]
    set_input_delay  {*}$sample_clock -max $sample_in  [get_ports {fe_* rst_sample_n tb_time* ts_ready}]
    set_output_delay {*}$sample_clock -min 0.0         [get_ports {sfd_strobe ts_valid ts_record*}]
    set_output_delay {*}$sample_clock -max $sample_out [get_ports {sfd_strobe ts_valid ts_record*}]
} else {
    # Sample stream and reset from the front end (notch)
    set_input_delay  {*}$sample_clock -min 0.0 [get_ports {fe_* rst_sample_n}]
    set_input_delay  {*}$sample_clock -max 4.2 [get_ports {fe_* rst_sample_n}]

    # Timebase and record handshake (south)
    set_input_delay  {*}$sample_clock -min 0.0 [get_ports {tb_time* ts_ready}]
    set_input_delay  {*}$sample_clock -max 6.0 [get_ports {tb_time* ts_ready}]
    set_output_delay {*}$sample_clock -min 0.0 [get_ports {sfd_strobe ts_valid ts_record*}]
    set_output_delay {*}$sample_clock -max 6.0 [get_ports {sfd_strobe ts_valid ts_record*}]
}

# ============================================================================
# Fabric clock interface
# ============================================================================

set fabric_clock [at_mean_arrival hclk]
set ahb_inputs   [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs  [get_ports {hrdata* hreadyout hresp}]

if {$sdc_mode eq "shift"} {
    set_input_delay  {*}$fabric_clock -min 0.0 $ahb_inputs
    set_input_delay  {*}$fabric_clock -max [expr {0.4 * $fabric_period}] $ahb_inputs
    set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs
    set_output_delay {*}$fabric_clock -max [expr {0.4 * $fabric_period}] $ahb_outputs
} else {
    set_input_delay  {*}$fabric_clock -min 0.0  $ahb_inputs
    set_input_delay  {*}$fabric_clock -max 10.0 $ahb_inputs
    set_output_delay {*}$fabric_clock -min 0.0  $ahb_outputs
    set_output_delay {*}$fabric_clock -max 11.0 $ahb_outputs
}

# ============================================================================
# Scan ports
# ============================================================================

# Chains 0 to 6 shift on clk_sample and chain 7 on hclk. Scan enable and test
# mode reach registers of both clocks.
set_input_delay  {*}$sample_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$sample_clock -max [expr {0.4 * $sample_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sample_clock -max [expr {0.4 * $sample_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_clock -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[7]}]

# Shift mode times scan enable from its port to every SCE pin with the 40%
# input budget of its 40 ns period (16.0 ns), against both clocks. The flow
# runs at the functional periods, so it gives both test ports that budget and
# bounds their paths by the shift period. Repair then builds the trees to the
# shift requirement, neither to 12 ns nor past the budget.
set shift_period 40.0
if {$sdc_mode eq "flow"} {
    set test_input [expr {0.4 * $shift_period}]
    set_input_delay  {*}$sample_clock -min 0.0 [get_ports {scan_en test_mode}]
    set_input_delay  {*}$sample_clock -max $test_input [get_ports {scan_en test_mode}]
    set_input_delay  {*}$fabric_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay  {*}$fabric_clock -max $test_input -add_delay [get_ports {scan_en test_mode}]
    set_max_delay    $shift_period -from [get_ports {scan_en test_mode}]
} else {
    set_input_delay  {*}$sample_clock -min 0.0 [get_ports {scan_en test_mode}]
    set_input_delay  {*}$sample_clock -max [expr {0.4 * $sample_period}] [get_ports {scan_en test_mode}]
    set_input_delay  {*}$fabric_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay  {*}$fabric_clock -max [expr {0.4 * $fabric_period}] -add_delay [get_ports {scan_en test_mode}]
}

# ============================================================================
# Crossings
# ============================================================================

# Every path between the clocks ends in a two-flop synchronizer or in a bundle
# that is held stable while its request is synchronized. Setup is bounded to
# 12.0 ns of data delay so the bundle settles before the request is seen, and
# hold is not checked because the clocks are asynchronous.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks hclk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_sample]

# In shift mode scan enable is timed at each flop against that flop's own
# clock. Its input delay against the other clock is no crossing, since the
# port carries a delay of its own for each clock, so that pairing is left out
# of setup instead of being held to the crossing bound.
if {$sdc_mode eq "shift"} {
    set_false_path -setup -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk_sample]
    set_false_path -setup -from [get_clocks clk_sample] -through [get_ports scan_en] -to [get_clocks hclk]
}
