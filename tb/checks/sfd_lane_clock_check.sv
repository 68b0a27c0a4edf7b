// ============================================================================
// sfd_lane_clock_check.sv : accumulator write-back only under the lane clock
// ============================================================================
`timescale 1ns/1ps

// The write-back data registers take clk_lanes, so a block that commits while
// the gate is closed would write stale data. The clock of a register is not
// seen at the ports, hence this check inside the design. It is bound only in
// the RTL build of the bench (make bench-misses), because the sign-off bench
// may not reach inside the design and a netlist has no such names.
module sfd_lane_clock_check (
  input logic       clk,
  input logic       rst_n,
  input logic       lane_enable,
  input logic [5:0] bank_write,
  input logic [3:0] flop_write
);

  int violations = 0;

  always @(posedge clk) begin
    if (rst_n && (|bank_write || |flop_write) && !lane_enable) begin
      violations++;
      if (violations <= 20)
        $display("BENCH FAIL at %0.1f ns: %m registers a write-back (bank_write %b, flop_write %b) with the lane clock gated",
                 $realtime, bank_write, flop_write);
    end
  end

  // Printed after the bench's verdict, so that the last line carries the failure
  final begin
    if (violations > 0)
      $display("BENCH FAIL: %0d write-backs registered with the lane clock gated", violations);
  end

endmodule

// The enable is taken at the gate, frame_active | host_pending in the RTL
bind sfd_accumulator sfd_lane_clock_check u_lane_clock_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .lane_enable (u_gate_lanes.enable),
  .bank_write  (bank_write),
  .flop_write  (flop_write)
);
