// ============================================================================
// approved_bad.v : netlist with excluded cells for the list check
// ============================================================================

module approved_bad (clk_sample, select, data, q);
  input clk_sample;
  input [1:0] select;
  input [3:0] data;
  output q;
  wire picked;
  wire clock_buffered;

  sky130_fd_sc_hd__mux4_1 u_pick (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]),
    .S0(select[0]), .S1(select[1]), .X(picked));
  sky130_fd_sc_hd__buf_2 u_clock_buffer (.A(clk_sample), .X(clock_buffered));
  sky130_fd_sc_hd__dfxtp_1 u_register (.CLK(clock_buffered), .D(picked), .Q(q));
endmodule
