# ============================================================================
# port_timing.sdc : port timing of the model and of the layout alike
# ============================================================================

# Functional mode, propagated clocks, no derate, no uncertainty and zero port
# budgets: a port's slack then reads back as the figure of its Liberty arc.
# Inputs are ideal, as the model was written without driving cells.
create_clock -name clk_sample -period 12.019 [get_ports clk_sample]
create_clock -name hclk       -period 20.0   [get_ports hclk]
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks clk_sample] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk_sample]

set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]

# ============================================================================
# Sample clock ports
# ============================================================================

set_input_delay  0 -clock clk_sample [get_ports {fe_* rst_sample_n tb_time* ts_ready}]
set_output_delay 0 -clock clk_sample [get_ports {sfd_strobe ts_valid ts_record*}]
set_input_delay  0 -clock clk_sample [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay 0 -clock clk_sample [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ============================================================================
# Fabric clock ports
# ============================================================================

set_input_delay  0 -clock hclk [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[7]}]
set_output_delay 0 -clock hclk [get_ports {hrdata* hreadyout hresp scan_out[7]}]
