// ============================================================================
// sfd_detector.sv : seed tests, symbol classes, SFD match and strobe
// ============================================================================

module sfd_detector (
  input  logic         clk,
  input  logic         rst_n,

  // Frame state and configuration
  input  logic         frame_begin,
  input  logic         accumulating,
  input  logic [7:0]   cfg_seed_ratio,
  input  logic [3:0]   cfg_class_thr,

  // Block at S5, lane order
  input  logic         block_valid_s5,
  input  logic [5:0]   window_lanes_s5,
  input  logic         window_close_s5,
  input  logic [5:0]   seed_old_lanes_s5,
  input  logic [5:0]   seed_new_lanes_s5,
  input  logic         seed_close_s5,
  input  logic [1:0]   seed_index_s5,
  input  logic [95:0]  y_lanes,

  // CIR taps and live lanes at S7, bank order
  input  logic [191:0] h_positions,
  input  logic [95:0]  y_positions,
  input  logic [1:0]   rotation_s7,

  // Results: seed at S10, symbol and strobe at S12
  output logic         seed_done,
  output logic [1:0]   seed_index,
  output logic         seed_pass,
  output logic [8:0]   seed_peak_position,
  output logic         symbol_done,
  output logic [1:0]   symbol_class,
  output logic [22:0]  symbol_peak_position,
  output logic         sfd_hit,

  output logic         sfd_strobe
);

  localparam logic [1:0] CLASS_ZERO  = 2'b00;
  localparam logic [1:0] CLASS_PLUS  = 2'b01;
  localparam logic [1:0] CLASS_NONE  = 2'b10;
  localparam logic [1:0] CLASS_MINUS = 2'b11;

  // Classes of symbols s-7 to s-1 that precede a final SFD symbol of -1
  localparam logic [13:0] SFD_PREFIX = {CLASS_ZERO, CLASS_PLUS, CLASS_ZERO, CLASS_MINUS,
                                        CLASS_PLUS, CLASS_ZERO, CLASS_ZERO};

  // ==========================================================================
  // Block valid S6 to S11
  // ==========================================================================

  logic valid_s6;
  logic valid_s7;
  logic valid_s8;
  logic valid_s9;
  logic valid_s10;
  logic valid_s11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s6  <= 1'b0;
      valid_s7  <= 1'b0;
      valid_s8  <= 1'b0;
      valid_s9  <= 1'b0;
      valid_s10 <= 1'b0;
      valid_s11 <= 1'b0;
    end else begin
      valid_s6  <= block_valid_s5 && accumulating;
      valid_s7  <= valid_s6 && accumulating;
      valid_s8  <= valid_s7 && accumulating;
      valid_s9  <= valid_s8 && accumulating;
      valid_s10 <= valid_s9 && accumulating;
      valid_s11 <= valid_s10 && accumulating;
    end
  end

  // ==========================================================================
  // Seed magnitudes S6
  // ==========================================================================

  logic [8:0] seed_magnitude [6];
  logic [5:0] seed_old_s6;
  logic [5:0] seed_new_s6;
  logic       seed_close_s6;
  logic [1:0] seed_index_s6;

  for (genvar j = 0; j < 6; j++) begin : g_seed_magnitude
    logic signed [7:0] y_i;
    logic signed [7:0] y_q;
    logic [7:0]        abs_i;
    logic [7:0]        abs_q;

    assign y_i   = y_lanes[16*j +: 8];
    assign y_q   = y_lanes[16*j+8 +: 8];
    assign abs_i = y_i[7] ? 8'(-y_i) : 8'(y_i);
    assign abs_q = y_q[7] ? 8'(-y_q) : 8'(y_q);

    always_ff @(posedge clk) begin
      seed_magnitude[j] <= {1'b0, abs_i} + {1'b0, abs_q};
    end
  end

  always_ff @(posedge clk) begin
    seed_old_s6   <= seed_old_lanes_s5;
    seed_new_s6   <= seed_new_lanes_s5;
    seed_close_s6 <= seed_close_s5;
    seed_index_s6 <= seed_index_s5;
  end

  // ==========================================================================
  // Seed block peak and sum S7
  // ==========================================================================

  // Key {in mask, magnitude, inverted lane}: the largest key is the largest
  // magnitude and, among equals, the lowest lane.
  function automatic logic [12:0] seed_best(input logic [5:0] mask, input logic [53:0] magnitudes);
    logic [12:0] key [6];
    logic [12:0] pair [3];
    logic [12:0] upper;
    for (int j = 0; j < 6; j++) begin
      key[j] = {mask[j], magnitudes[9*j +: 9], ~3'(j)};
    end
    for (int i = 0; i < 3; i++) begin
      pair[i] = (key[2*i] >= key[2*i+1]) ? key[2*i] : key[2*i+1];
    end
    upper = (pair[0] >= pair[1]) ? pair[0] : pair[1];
    return (upper >= pair[2]) ? upper : pair[2];
  endfunction

  function automatic logic [11:0] seed_total(input logic [5:0] mask, input logic [53:0] magnitudes);
    logic [11:0] total;
    total = 12'd0;
    for (int j = 0; j < 6; j++) begin
      total = total + (mask[j] ? 12'(magnitudes[9*j +: 9]) : 12'd0);
    end
    return total;
  endfunction

  logic [53:0] seed_magnitudes;
  logic [12:0] old_best;
  logic [11:0] old_sum;
  logic [12:0] new_best;
  logic [11:0] new_sum;
  logic        seed_close_s7;
  logic [1:0]  seed_index_s7;
  logic [8:0]  seed_block_a;

  for (genvar j = 0; j < 6; j++) begin : g_seed_pack
    assign seed_magnitudes[9*j +: 9] = seed_magnitude[j];
  end

  always_ff @(posedge clk) begin
    old_best      <= seed_best(seed_old_s6, seed_magnitudes);
    old_sum       <= seed_total(seed_old_s6, seed_magnitudes);
    new_best      <= seed_best(seed_new_s6, seed_magnitudes);
    new_sum       <= seed_total(seed_new_s6, seed_magnitudes);
    seed_close_s7 <= seed_close_s6;
    seed_index_s7 <= seed_index_s6;
  end

  // Frame sample index of lane 0 of the S7 block (slot 0 only needs 9 bits)
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      seed_block_a <= 9'd506;
    end else if (valid_s6) begin
      seed_block_a <= seed_block_a + 9'd6;
    end
  end

  // ==========================================================================
  // Seed running statistics S8
  // ==========================================================================

  logic        run_any;
  logic [8:0]  run_peak;
  logic [8:0]  run_position;
  logic [16:0] run_sum;
  logic        old_better;
  logic [8:0]  merged_peak;
  logic [8:0]  merged_position;
  logic [16:0] merged_sum;
  logic        final_valid;
  logic [8:0]  final_peak;
  logic [8:0]  final_position;
  logic [16:0] final_sum;
  logic [1:0]  final_index;
  logic [2:0]  old_lane;
  logic [2:0]  new_lane;

  assign old_lane = ~old_best[2:0];
  assign new_lane = ~new_best[2:0];

  assign old_better      = old_best[12] && (!run_any || (old_best[11:3] > run_peak));
  assign merged_peak     = old_better ? old_best[11:3] : run_peak;
  assign merged_position = old_better ? seed_block_a + 9'(old_lane) : run_position;
  assign merged_sum      = run_sum + 17'(old_sum);

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      run_any <= 1'b0;
      run_sum <= 17'd0;
    end else if (valid_s7 && seed_close_s7) begin
      run_any      <= new_best[12];
      run_peak     <= new_best[11:3];
      run_position <= seed_block_a + 9'(new_lane);
      run_sum      <= 17'(new_sum);
    end else if (valid_s7) begin
      run_any      <= run_any || old_best[12];
      run_peak     <= merged_peak;
      run_position <= merged_position;
      run_sum      <= merged_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= valid_s7 && seed_close_s7 && accumulating;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s7 && seed_close_s7) begin
      final_peak     <= merged_peak;
      final_position <= merged_position;
      final_sum      <= merged_sum;
      final_index    <= seed_index_s7;
    end
  end

  // ==========================================================================
  // Seed ratio test S9 and S10
  // ==========================================================================

  logic        ratio_valid;
  logic [24:0] ratio_sum;
  logic [17:0] ratio_peak;
  logic [8:0]  ratio_position;
  logic [1:0]  ratio_index;
  logic        seed_class_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= final_valid && accumulating;
    end
  end

  always_ff @(posedge clk) begin
    ratio_sum      <= cfg_seed_ratio * final_sum;
    ratio_peak     <= {final_peak, 9'd0};
    ratio_position <= final_position;
    ratio_index    <= final_index;
  end

  assign seed_class_valid = ratio_valid && accumulating;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_done <= 1'b0;
    end else begin
      seed_done <= seed_class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_class_valid) begin
      seed_pass          <= (25'(ratio_peak) >= ratio_sum);
      seed_index         <= ratio_index;
      seed_peak_position <= ratio_position;
    end
  end

  // ==========================================================================
  // Window lanes S6 and S7
  // ==========================================================================

  logic [5:0] window_s6;
  logic       close_s6;
  logic [5:0] window_s7;
  logic       close_s7;

  always_ff @(posedge clk) begin
    window_s6 <= window_lanes_s5;
    close_s6  <= window_close_s5;
    window_s7 <= window_s6;
    close_s7  <= close_s6;
  end

  // ==========================================================================
  // Transport registers S8
  // ==========================================================================

  // The CIR taps come from registers at the six banks and the live lanes from
  // the accumulator's lane registers. Both are registered here before any
  // logic, so the crossing from the bank rows is a register-to-register path.
  logic [191:0] h_s8;
  logic [95:0]  y_s8;
  logic [1:0]   rotation_s8;
  logic [5:0]   window_s8;
  logic         close_s8;

  always_ff @(posedge clk) begin
    h_s8        <= h_positions;
    y_s8        <= y_positions;
    rotation_s8 <= rotation_s7;
    window_s8   <= window_s7;
    close_s8    <= close_s7;
  end

  // ==========================================================================
  // Rail products and CIR magnitudes S9
  // ==========================================================================

  logic [5:0]  window_positions;
  logic [17:0] lane_positions;
  logic [23:0] rail_i_s9    [6];
  logic [23:0] rail_q_s9    [6];
  logic [16:0] magnitude_s9 [6];
  logic [5:0]  window_s9;
  logic [17:0] lane_s9;
  logic        close_s9;

  sfd_lane_rotate #(
    .WIDTH (1)
  ) u_rotate_window (
    .rotation  (rotation_s8),
    .lanes     (window_s8),
    .positions (window_positions)
  );

  sfd_lane_rotate #(
    .WIDTH (3)
  ) u_rotate_lane (
    .rotation  (rotation_s8),
    .lanes     ({3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}),
    .positions (lane_positions)
  );

  for (genvar p = 0; p < 6; p++) begin : g_product
    logic signed [15:0] h_i;
    logic signed [15:0] h_q;
    logic signed [7:0]  y_i;
    logic signed [7:0]  y_q;
    logic signed [23:0] rail_i;
    logic signed [23:0] rail_q;
    logic [15:0]        abs_i;
    logic [15:0]        abs_q;

    assign h_i    = h_s8[32*p +: 16];
    assign h_q    = h_s8[32*p+16 +: 16];
    assign y_i    = y_s8[16*p +: 8];
    assign y_q    = y_s8[16*p+8 +: 8];
    assign rail_i = h_i * y_i;
    assign rail_q = h_q * y_q;
    assign abs_i  = h_i[15] ? 16'(-h_i) : 16'(h_i);
    assign abs_q  = h_q[15] ? 16'(-h_q) : 16'(h_q);

    always_ff @(posedge clk) begin
      rail_i_s9[p]    <= rail_i;
      rail_q_s9[p]    <= rail_q;
      magnitude_s9[p] <= {1'b0, abs_i} + {1'b0, abs_q};
    end
  end

  always_ff @(posedge clk) begin
    window_s9 <= window_positions;
    lane_s9   <= lane_positions;
    close_s9  <= close_s8;
  end

  // ==========================================================================
  // Pair sums and pair peaks S10
  // ==========================================================================

  // Each pair sum adds the four rail products of positions 2i and 2i+1 that
  // lie in the window. A product is below 2**22 in size, so 26 bits hold it.
  logic signed [25:0] pair_sum_s10  [3];
  logic [20:0]        peak_pair_s10 [3];
  logic               window_any_s10;
  logic               close_s10;
  logic [20:0]        peak_key [6];
  logic signed [23:0] masked_i [6];
  logic signed [23:0] masked_q [6];

  for (genvar p = 0; p < 6; p++) begin : g_peak_key
    assign peak_key[p] = {window_s9[p], magnitude_s9[p], ~lane_s9[3*p +: 3]};
    assign masked_i[p] = window_s9[p] ? signed'(rail_i_s9[p]) : 24'sd0;
    assign masked_q[p] = window_s9[p] ? signed'(rail_q_s9[p]) : 24'sd0;
  end

  for (genvar i = 0; i < 3; i++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_sum_s10[i]  <= 26'(masked_i[2*i]) + 26'(masked_q[2*i]) + 26'(masked_i[2*i+1]) + 26'(masked_q[2*i+1]);
      peak_pair_s10[i] <= (peak_key[2*i] >= peak_key[2*i+1]) ? peak_key[2*i] : peak_key[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    window_any_s10 <= |window_s9;
    close_s10      <= close_s9;
  end

  // ==========================================================================
  // Running sums and block peak S11
  // ==========================================================================

  // The symbol sum D and the two class margins 16*D - T*Dref and
  // 16*D + T*Dref are kept as running sums, so the class is read from their
  // signs alone. A block with no window lane restarts them. Windows are
  // separated by at least 242 samples, so the reference of the last class
  // reaches the margins long before the next window opens.
  //
  // |D| stays below 2**31: a window holds at most 140 samples and a product
  // sum at most 2**23.
  logic signed [31:0] detector_sum;
  logic signed [36:0] above_margin;
  logic signed [36:0] below_margin;
  logic signed [36:0] reference_scaled;
  logic [20:0]        block_peak_s11;
  logic               close_s11;
  logic [22:0]        block_a_s11;
  logic               first_wins;
  logic               second_wins;
  logic               first_over_second;
  logic               first_over_third;
  logic               second_over_third;

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      detector_sum <= 32'sd0;
    end else if (valid_s10 && accumulating) begin
      if (!window_any_s10) begin
        detector_sum <= 32'sd0;
        above_margin <= -reference_scaled;
        below_margin <= reference_scaled;
      end else begin
        detector_sum <= detector_sum + 32'(pair_sum_s10[0]) + 32'(pair_sum_s10[1]) + 32'(pair_sum_s10[2]);
        above_margin <= above_margin + 37'(pair_sum_s10[0]) * 16 + 37'(pair_sum_s10[1]) * 16
                                     + 37'(pair_sum_s10[2]) * 16;
        below_margin <= below_margin + 37'(pair_sum_s10[0]) * 16 + 37'(pair_sum_s10[1]) * 16
                                     + 37'(pair_sum_s10[2]) * 16;
      end
    end
  end

  // Pair keys differ in their lane bits, so the three compares run in
  // parallel and exactly one pair wins.
  assign first_over_second = peak_pair_s10[0] >= peak_pair_s10[1];
  assign first_over_third  = peak_pair_s10[0] >= peak_pair_s10[2];
  assign second_over_third = peak_pair_s10[1] >= peak_pair_s10[2];
  assign first_wins        = first_over_second && first_over_third;
  assign second_wins       = !first_over_second && second_over_third;

  always_ff @(posedge clk) begin
    block_peak_s11 <= first_wins ? peak_pair_s10[0] : (second_wins ? peak_pair_s10[1] : peak_pair_s10[2]);
    close_s11      <= close_s10;
  end

  // Frame sample index of lane 0 of the S11 block
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      block_a_s11 <= 23'h7FFFFA;
    end else if (valid_s10) begin
      block_a_s11 <= block_a_s11 + 23'd6;
    end
  end

  // ==========================================================================
  // Class and CIR peak S12
  // ==========================================================================

  logic signed [31:0] reference;
  logic               reference_valid;
  logic [3:0]         class_threshold;
  logic               class_plus;
  logic               class_minus;
  logic [1:0]         class_next;
  logic               peak_any;
  logic [16:0]        peak_magnitude;
  logic [22:0]        peak_position;
  logic               peak_better;
  logic [22:0]        peak_candidate;
  logic [22:0]        peak_final;
  logic               symbol_close;
  logic [13:0]        history;
  logic [2:0]         peak_lane;

  assign peak_lane      = ~block_peak_s11[2:0];

  // Without a reference only D > 0 gives +1; otherwise +1 is tested first
  assign class_plus     = reference_valid ? !above_margin[36]
                                          : (!detector_sum[31] && (detector_sum != 32'sd0));
  assign class_minus    = reference_valid && (below_margin[36] || (below_margin == 37'sd0));
  assign class_next     = class_plus ? CLASS_PLUS : (class_minus ? CLASS_MINUS : CLASS_ZERO);

  assign peak_better    = block_peak_s11[20] && (!peak_any || (block_peak_s11[19:3] > peak_magnitude));
  assign peak_candidate = block_a_s11 + 23'(peak_lane);
  assign peak_final     = peak_better ? peak_candidate : peak_position;
  assign symbol_close   = valid_s11 && accumulating && close_s11;

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      peak_any        <= 1'b0;
      reference_valid <= 1'b0;
    end else if (symbol_close) begin
      peak_any <= 1'b0;
      if (class_plus) begin
        reference       <= detector_sum;
        reference_valid <= 1'b1;
      end
    end else if (valid_s11 && accumulating) begin
      if (peak_better) begin
        peak_any       <= 1'b1;
        peak_magnitude <= block_peak_s11[19:3];
        peak_position  <= peak_candidate;
      end
    end
  end

  // Local copy of CLASS_THR
  // A configuration applies only between frames, and reference_scaled is first read 8 cycles later.
  always_ff @(posedge clk) begin
    class_threshold <= cfg_class_thr;
  end

  always_ff @(posedge clk) begin
    reference_scaled <= 37'(reference) * 37'(class_threshold);
  end

  // ==========================================================================
  // SFD match and strobe register S12
  // ==========================================================================

  // Seed results leave at S10 and symbol results at S12. Symbol 3 closes in a
  // later block than seed 2, so the two never fall in one cycle.
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      history <= {7{CLASS_NONE}};
    end else if (symbol_close) begin
      history <= {history[11:0], class_next};
    end else if (seed_class_valid) begin
      history <= {history[11:0], (25'(ratio_peak) >= ratio_sum) ? CLASS_PLUS : CLASS_ZERO};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
      sfd_hit     <= 1'b0;
      sfd_strobe  <= 1'b0;
    end else begin
      symbol_done <= symbol_close;
      sfd_hit     <= symbol_close && (class_next == CLASS_MINUS) && (history == SFD_PREFIX);
      sfd_strobe  <= symbol_close && (class_next == CLASS_MINUS) && (history == SFD_PREFIX);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_close) begin
      symbol_class         <= class_next;
      symbol_peak_position <= peak_final;
    end
  end

endmodule
