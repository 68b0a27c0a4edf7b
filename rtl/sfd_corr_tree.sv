// ============================================================================
// sfd_corr_tree.sv : one phase and rail of the correlator sum
// ============================================================================

module sfd_corr_tree #(
  parameter int SAMPLE_BITS = 2
) (
  input  logic                       clk_stage1,
  input  logic                       clk_stage2,
  input  logic                       clk_stage3,

  input  logic [127*SAMPLE_BITS-1:0] level,
  input  logic [126:0]               code_plus,
  input  logic [126:0]               code_minus,
  input  logic [SAMPLE_BITS+7:0]     offset,

  output logic [7:0]                 y
);

  localparam int B           = SAMPLE_BITS;
  localparam int WIDTH       = B + 7;
  localparam int STAGE1_ROWS = 18;
  localparam int STAGE2_ROWS = 3;

  // ==========================================================================
  // Terms
  // ==========================================================================

  // A chip times an odd level is 2*w+1 with w = v for +1 and w = ~v for -1,
  // and 0 for a zero chip. Each term here is w with its sign bit inverted,
  // an unsigned value that is 2**(B-1) for a zero chip. The offset input
  // holds the chip count and the bias correction, added in stage 3.
  logic [127*WIDTH-1:0] terms;

  for (genvar k = 0; k < 127; k++) begin : g_term
    logic [B-1:0] term;

    for (genvar i = 0; i < B - 1; i++) begin : g_bit
      assign term[i] = level[B*k+i] ? code_plus[k] : code_minus[k];
    end

    assign term[B-1]                = ~(level[B*k+B-1] ? code_plus[k] : code_minus[k]);
    assign terms[WIDTH*k +: WIDTH] = WIDTH'(term);
  end

  // ==========================================================================
  // Stage 1: 127 terms to 18 rows
  // ==========================================================================

  logic [STAGE1_ROWS*WIDTH-1:0] stage1_rows;
  logic [STAGE1_ROWS*WIDTH-1:0] stage1_rows_q;

  sfd_csa_reduce #(
    .INPUTS  (127),
    .OUTPUTS (STAGE1_ROWS),
    .WIDTH   (WIDTH)
  ) u_stage1 (
    .operands (terms),
    .rows     (stage1_rows)
  );

  always_ff @(posedge clk_stage1) begin
    stage1_rows_q <= stage1_rows;
  end

  // ==========================================================================
  // Stage 2: 18 rows to 3 rows
  // ==========================================================================

  logic [STAGE2_ROWS*WIDTH-1:0] stage2_rows;
  logic [STAGE2_ROWS*WIDTH-1:0] stage2_rows_q;

  sfd_csa_reduce #(
    .INPUTS  (STAGE1_ROWS),
    .OUTPUTS (STAGE2_ROWS),
    .WIDTH   (WIDTH)
  ) u_stage2 (
    .operands (stage1_rows_q),
    .rows     (stage2_rows)
  );

  always_ff @(posedge clk_stage2) begin
    stage2_rows_q <= stage2_rows;
  end

  // ==========================================================================
  // Stage 3: offset, final add, scale and saturation
  // ==========================================================================

  logic [2*WIDTH-1:0] stage3_rows;
  logic [WIDTH-1:0]   half_sum;
  logic [WIDTH:0]     sum;
  logic [8:0]         scaled;
  logic               overflow;
  logic [7:0]         y_next;

  sfd_csa_reduce #(
    .INPUTS  (STAGE2_ROWS + 1),
    .OUTPUTS (2),
    .WIDTH   (WIDTH)
  ) u_stage3 (
    .operands ({offset[WIDTH:1], stage2_rows_q}),
    .rows     (stage3_rows)
  );

  assign half_sum = stage3_rows[WIDTH-1:0] + stage3_rows[2*WIDTH-1:WIDTH];
  assign sum      = {half_sum, offset[0]};
  assign scaled   = sum[WIDTH:B-1];
  assign overflow = scaled[8] ^ scaled[7];
  assign y_next   = overflow ? {scaled[8], {7{scaled[7]}}} : scaled[7:0];

  always_ff @(posedge clk_stage3) begin
    y <= y_next;
  end

endmodule
