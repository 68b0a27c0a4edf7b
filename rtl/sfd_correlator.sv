// ============================================================================
// sfd_correlator.sv : six-phase ternary preamble correlator
// ============================================================================

module sfd_correlator #(
  parameter int SAMPLE_BITS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,

  input  logic [253:0]             code,
  input  logic [6*SAMPLE_BITS-1:0] lvl_i,
  input  logic [6*SAMPLE_BITS-1:0] lvl_q,
  input  logic                     lvl_valid,

  output logic [95:0]              y_lanes,
  output logic                     y_valid
);

  localparam int B           = SAMPLE_BITS;
  localparam int HISTORY     = 84 * 6 * B;
  localparam int OFFSET_BITS = B + 8;
  localparam int COUNT_ROWS  = 12;

  // Bias of the inverted term sign bits, -127*2**B modulo 2**OFFSET_BITS
  localparam logic [OFFSET_BITS-1:0] BIAS = OFFSET_BITS'(129 << B);

  // ==========================================================================
  // Valid pipeline and clock gates
  // ==========================================================================

  logic test_enable;
  logic valid_s3;
  logic valid_s4;
  logic clk_window;
  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;

  assign test_enable = scan_en | test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      y_valid  <= 1'b0;
    end else begin
      valid_s3 <= lvl_valid;
      valid_s4 <= valid_s3;
      y_valid  <= valid_s4;
    end
  end

  sfd_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (lvl_valid),
    .test_enable (test_enable),
    .gclk        (clk_window)
  );

  sfd_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (lvl_valid),
    .test_enable (test_enable),
    .gclk        (clk_stage1)
  );

  sfd_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (test_enable),
    .gclk        (clk_stage2)
  );

  sfd_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (test_enable),
    .gclk        (clk_stage3)
  );

  // ==========================================================================
  // Sample window
  // ==========================================================================

  // Sample p of the window (0 oldest, 509 newest) sits at bits B*p, the
  // newest six samples being the S1 pin registers themselves.
  logic [HISTORY-1:0]     history_i;
  logic [HISTORY-1:0]     history_q;
  logic [HISTORY+6*B-1:0] window_i;
  logic [HISTORY+6*B-1:0] window_q;

  always_ff @(posedge clk_window) begin
    history_i <= {lvl_i, history_i[HISTORY-1:6*B]};
    history_q <= {lvl_q, history_q[HISTORY-1:6*B]};
  end

  assign window_i = {lvl_i, history_i};
  assign window_q = {lvl_q, history_q};

  // ==========================================================================
  // Chip decode
  // ==========================================================================

  // Decoded chips are registered beside the trees, which keeps the long code
  // wires out of the tree stage and stops synthesis from merging the decode
  // into every term. code is the value active after the coming edge, so
  // samples entering S1 at an edge meet the code active in their S1 cycle.
  logic [126:0] code_plus;
  logic [126:0] code_minus;
  logic [126:0] code_nonzero;

  for (genvar k = 0; k < 127; k++) begin : g_chip
    always_ff @(posedge clk) begin
      code_plus[k]  <= code[2*k] & ~code[2*k+1];
      code_minus[k] <= code[2*k] & code[2*k+1];
    end

    assign code_nonzero[k] = code_plus[k] | code_minus[k];
  end

  // ==========================================================================
  // Offset: nonzero chip count plus bias
  // ==========================================================================

  // Pipelined beside stage 1 and 2 of the trees, so every output uses one
  // code throughout even when the code changes between valid cycles.
  logic [127*OFFSET_BITS-1:0]        count_terms;
  logic [COUNT_ROWS*OFFSET_BITS-1:0] count_rows;
  logic [COUNT_ROWS*OFFSET_BITS-1:0] count_rows_q;
  logic [2*OFFSET_BITS-1:0]          offset_rows;
  logic [OFFSET_BITS-1:0]            offset;

  for (genvar k = 0; k < 127; k++) begin : g_count_term
    assign count_terms[OFFSET_BITS*k +: OFFSET_BITS] = OFFSET_BITS'(code_nonzero[k]);
  end

  sfd_csa_reduce #(
    .INPUTS  (127),
    .OUTPUTS (COUNT_ROWS),
    .WIDTH   (OFFSET_BITS)
  ) u_count_stage1 (
    .operands (count_terms),
    .rows     (count_rows)
  );

  always_ff @(posedge clk_stage1) begin
    count_rows_q <= count_rows;
  end

  sfd_csa_reduce #(
    .INPUTS  (COUNT_ROWS + 1),
    .OUTPUTS (2),
    .WIDTH   (OFFSET_BITS)
  ) u_count_stage2 (
    .operands ({BIAS, count_rows_q}),
    .rows     (offset_rows)
  );

  always_ff @(posedge clk_stage2) begin
    offset <= offset_rows[OFFSET_BITS-1:0] + offset_rows[2*OFFSET_BITS-1:OFFSET_BITS];
  end

  // ==========================================================================
  // Phase trees
  // ==========================================================================

  // Output sample 6m+j takes window samples j+4k, k = 0..126, so phases 0
  // and 4 share samples 4..504 with the code shifted by one chip, as do
  // phases 1 and 5 for samples 5..505.
  for (genvar j = 0; j < 6; j++) begin : g_phase
    logic [127*B-1:0] taps_i;
    logic [127*B-1:0] taps_q;

    for (genvar k = 0; k < 127; k++) begin : g_tap
      assign taps_i[B*k +: B] = window_i[B*(j+4*k) +: B];
      assign taps_q[B*k +: B] = window_q[B*(j+4*k) +: B];
    end

    sfd_corr_tree #(
      .SAMPLE_BITS (B)
    ) u_tree_i (
      .clk_stage1 (clk_stage1),
      .clk_stage2 (clk_stage2),
      .clk_stage3 (clk_stage3),
      .level      (taps_i),
      .code_plus  (code_plus),
      .code_minus (code_minus),
      .offset     (offset),
      .y          (y_lanes[16*j +: 8])
    );

    sfd_corr_tree #(
      .SAMPLE_BITS (B)
    ) u_tree_q (
      .clk_stage1 (clk_stage1),
      .clk_stage2 (clk_stage2),
      .clk_stage3 (clk_stage3),
      .level      (taps_q),
      .code_plus  (code_plus),
      .code_minus (code_minus),
      .offset     (offset),
      .y          (y_lanes[16*j+8 +: 8])
    );
  end

endmodule
