// ============================================================================
// sfd_input.sv : sample pin registers and requantizer
// ============================================================================

module sfd_input #(
  parameter int SAMPLE_BITS = 2
) (
  input  logic                     clk,
  input  logic                     rst_pin_n,  // reset pin, S1 registers only

  input  logic [47:0]              fe_sample,
  input  logic                     fe_valid,
  input  logic                     fe_start,
  input  logic [4:0]               fe_code_index,
  input  logic [39:0]              tb_time,

  output logic                     in_valid,
  output logic                     in_start,
  output logic [4:0]               in_code_index,
  output logic [39:0]              in_time,
  output logic [6*SAMPLE_BITS-1:0] lvl_i,
  output logic [6*SAMPLE_BITS-1:0] lvl_q
);

  localparam int B = SAMPLE_BITS;

  // ==========================================================================
  // Requantizer
  // ==========================================================================

  // The arithmetic shift of a 4-bit rail by 4-B keeps its top B bits, so the
  // levels are wires from the pins and the S1 registers below stay pin
  // registers.
  logic [6*B-1:0] level_i;
  logic [6*B-1:0] level_q;

  for (genvar j = 0; j < 6; j++) begin : g_lane
    assign level_i[B*j +: B] = fe_sample[8*j+4-B +: B];
    assign level_q[B*j +: B] = fe_sample[8*j+8-B +: B];
  end

  // ==========================================================================
  // S1 pin registers
  // ==========================================================================

  // Only these take the reset pin, so a sample presented in the release cycle
  // is taken. Every later stage takes the registered copy, which releases one
  // cycle after the pin, together with the S1 data.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= fe_valid;
      in_start <= fe_start;
    end
  end

  always_ff @(posedge clk) begin
    lvl_i         <= level_i;
    lvl_q         <= level_q;
    in_code_index <= fe_code_index;
    in_time       <= tb_time;
  end

endmodule
