# ============================================================================
# lane_gate_held.sed : lane clock gate of sfd_accumulator held off 4 cycles in 64
# ============================================================================
/^  logic clk_lanes;$/a\
  logic [5:0] gate_hold_count = 6'd0;\
\
  always_ff @(posedge clk) gate_hold_count <= gate_hold_count + 6'd1;
s/\.enable      (frame_active | host_pending),/.enable      ((frame_active | host_pending) \& (gate_hold_count[5:2] != 4'd0)),/
