// ============================================================================
// sfd_lane_rotate.sv : six-lane rotation by 0, 2 or 4 lanes
// ============================================================================

module sfd_lane_rotate #(
  parameter int WIDTH = 16
) (
  input  logic [1:0]         rotation,
  input  logic [6*WIDTH-1:0] lanes,
  output logic [6*WIDTH-1:0] positions
);

  // Position p takes lane (p - 2*rotation) mod 6. Rotation 3 is not used.
  logic [6*WIDTH-1:0] by_two;
  logic [6*WIDTH-1:0] by_four;

  assign by_two  = {lanes[4*WIDTH-1:0], lanes[6*WIDTH-1:4*WIDTH]};
  assign by_four = {lanes[2*WIDTH-1:0], lanes[6*WIDTH-1:2*WIDTH]};

  assign positions = rotation[1] ? by_four : (rotation[0] ? by_two : lanes);

endmodule
