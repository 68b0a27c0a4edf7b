// ============================================================================
// sfd_first_path.sv : CIR first-path search and timestamp
// ============================================================================
module sfd_first_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fp_start,
  input  logic [8:0]   fp_window,
  input  logic [7:0]   fp_noise_gain,
  input  logic [7:0]   fp_peak_frac,
  input  logic [22:0]  fp_anchor,
  input  logic [39:0]  fp_tb_start,
  output logic         fp_rd_en,
  output logic [6:0]   fp_rd_row,
  input  logic         fp_rd_valid,
  input  logic [6:0]   fp_rd_row_out,
  input  logic [191:0] fp_rd_taps,
  output logic         fp_done,
  output logic [39:0]  fp_ts,
  output logic [8:0]   fp_tap,
  output logic [8:0]   fp_peak_tap,
  output logic [16:0]  fp_peak,
  output logic [16:0]  fp_floor
);

  localparam logic [6:0] LAST_ROW    = 7'd84;
  localparam logic [9:0] SYMBOL      = 10'd508;
  localparam logic [2:0] DIVIDE_BITS = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    PASS1,
    DRAIN1,
    PREPARE,
    PASS2,
    DRAIN2,
    FETCH,
    EDGE_WAIT,
    SETUP,
    DIVIDE,
    STAMP_LOW,
    STAMP_HIGH
  } state_t;

  function automatic logic [16:0] lane_pick(input logic [5:0][16:0] mags, input logic [2:0] lane);
    logic [16:0] pair0;
    logic [16:0] pair1;
    logic [16:0] pair2;
    logic [16:0] quad;
    pair0 = lane[0] ? mags[1] : mags[0];
    pair1 = lane[0] ? mags[3] : mags[2];
    pair2 = lane[0] ? mags[5] : mags[4];
    quad  = lane[1] ? pair1 : pair0;
    lane_pick = lane[2] ? pair2 : quad;
  endfunction

  state_t        state;
  logic [2:0]    step;
  logic [6:0]    pending;
  logic [2:0]    multiply_step;
  logic          have_m0;

  logic          a_valid;
  logic          b_valid;
  logic          c_valid;

  logic [22:0]   anchor;
  logic [8:0]    anchor_mod;
  logic [39:0]   stamp;
  logic          stamp_carry;

  logic [11:0]   sum_low;
  logic [12:0]   sum_high;
  logic          sum_carry;
  logic [16:0]   peak;
  logic [6:0]    peak_row;
  logic [2:0]    peak_lane;
  logic [8:0]    peak_tap;

  logic [15:0]   floor_product;
  logic [5:0]    floor_fraction;
  logic [16:0]   peak_product;
  logic [7:0]    gain_bits;
  logic [7:0]    frac_bits;
  logic [16:0]   threshold;
  logic [8:0]    window_last;
  logic [8:0]    offset;
  logic [10:0]   correction;
  logic [9:0]    covered;

  logic [9:0]    best;
  logic [6:0]    best_row;
  logic [2:0]    best_lane;
  logic [6:0]    prev_row;
  logic [2:0]    prev_lane;

  logic [16:0]   m0;
  logic [16:0]   m1;
  logic          m0_over;
  logic          m1_under;
  logic [16:0]   remainder;
  logic [16:0]   divisor;
  logic [6:0]    quotient;
  logic          m0_reaches;
  logic          m1_short;
  logic          drained;

  // ==========================================================================
  // Row registers
  // ==========================================================================
  // Row data is registered on arrival, so that the wires from the banks end
  // here and the magnitudes start from local registers.
  logic         read_valid;
  logic [6:0]   read_row;
  logic [191:0] read_taps;
  logic         read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fp_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row  <= fp_rd_row_out;
    read_taps <= fp_rd_taps;
    read_last <= (fp_rd_row_out == LAST_ROW);
  end

  // ==========================================================================
  // Stage A: lane magnitudes
  // ==========================================================================
  logic [5:0][16:0] lane_mag;
  logic [9:0]       row_distance;
  logic [8:0]       row_distance_wrap;

  for (genvar j = 0; j < 6; j++) begin : g_magnitude
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    logic [16:0] sum_iq;
    assign tap_i  = read_taps[32*j +: 16];
    assign tap_q  = read_taps[32*j+16 +: 16];
    assign sum_iq = {1'b0, tap_i ^ {16{tap_i[15]}}} + {1'b0, tap_q ^ {16{tap_q[15]}}} + {16'd0, tap_i[15]} + {16'd0, tap_q[15]};
    if (j >= 4) begin : g_short
      assign lane_mag[j] = read_last ? 17'd0 : sum_iq;
    end else begin : g_full
      assign lane_mag[j] = sum_iq;
    end
  end

  // distance from the peak back to lane 0 of the row, modulo 508
  assign row_distance      = {1'b0, peak_tap} - {1'b0, read_row, 2'b00} - {2'b00, read_row, 1'b0};
  assign row_distance_wrap = peak_tap + SYMBOL[8:0] - {read_row, 2'b00} - {1'b0, read_row, 1'b0};

  logic [5:0][16:0] a_mag;
  logic [6:0]       a_row;
  logic             a_is_last;
  logic [8:0]       a_distance;

  always_ff @(posedge clk) begin
    a_mag      <= lane_mag;
    a_row      <= read_row;
    a_is_last  <= read_last;
    a_distance <= row_distance[9] ? row_distance_wrap : row_distance[8:0];
  end

  // ==========================================================================
  // Stage B: pair maxima and sums, lane qualification
  // ==========================================================================
  logic [2:0][16:0] b_pair_mag;
  logic [2:0]       b_pair_upper;
  logic [2:0][17:0] b_pair_sum;
  logic [5:0][9:0]  b_candidate;
  logic [6:0]       b_row;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic upper_wins;
    assign upper_wins = a_mag[2*p+1] > a_mag[2*p];
    always_ff @(posedge clk) begin
      b_pair_mag[p]   <= upper_wins ? a_mag[2*p+1] : a_mag[2*p];
      b_pair_upper[p] <= upper_wins;
      b_pair_sum[p]   <= {1'b0, a_mag[2*p]} + {1'b0, a_mag[2*p+1]};
    end
  end

  // k of lane j is the row distance less j, modulo 508
  for (genvar j = 0; j < 6; j++) begin : g_qualify
    logic [9:0] lane_distance;
    logic [8:0] lane_distance_wrap;
    logic [8:0] lane_k;
    logic       lane_exists;
    logic       lane_hit;
    assign lane_distance      = {1'b0, a_distance} - j;
    assign lane_distance_wrap = a_distance + SYMBOL[8:0] - j;
    assign lane_k             = lane_distance[9] ? lane_distance_wrap : lane_distance[8:0];
    assign lane_exists        = (j < 4) || !a_is_last;
    assign lane_hit           = lane_exists && (a_mag[j] >= threshold) && (lane_k <= window_last);
    always_ff @(posedge clk) begin
      b_candidate[j] <= lane_hit ? {1'b1, lane_k} : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    b_row <= a_row;
  end

  // ==========================================================================
  // Stage C: row maximum of lanes 0..3, row sum, candidate pairs
  // ==========================================================================
  logic [16:0]      c_quad_mag;
  logic [1:0]       c_quad_lane;
  logic [16:0]      c_last_mag;
  logic [2:0]       c_last_lane;
  logic [18:0]      c_row_sum;
  logic [2:0][9:0]  c_candidate;
  logic [2:0][2:0]  c_candidate_lane;
  logic [6:0]       c_row;
  logic             quad_upper;

  assign quad_upper = b_pair_mag[1] > b_pair_mag[0];

  always_ff @(posedge clk) begin
    c_quad_mag  <= quad_upper ? b_pair_mag[1] : b_pair_mag[0];
    c_quad_lane <= quad_upper ? {1'b1, b_pair_upper[1]} : {1'b0, b_pair_upper[0]};
    c_last_mag  <= b_pair_mag[2];
    c_last_lane <= {2'b10, b_pair_upper[2]};
    c_row_sum   <= {1'b0, b_pair_sum[0]} + {1'b0, b_pair_sum[1]} + {1'b0, b_pair_sum[2]};
    c_row       <= b_row;
  end

  for (genvar p = 0; p < 3; p++) begin : g_candidate_pair
    localparam logic [2:0] LOWER = 2*p;
    localparam logic [2:0] UPPER = 2*p+1;
    logic upper_wins;
    assign upper_wins = b_candidate[2*p+1] > b_candidate[2*p];
    always_ff @(posedge clk) begin
      c_candidate[p]      <= upper_wins ? b_candidate[2*p+1] : b_candidate[2*p];
      c_candidate_lane[p] <= upper_wins ? UPPER : LOWER;
    end
  end

  // ==========================================================================
  // Stage D: running peak and sum, running first-path candidate
  // ==========================================================================
  logic        pass1_row;
  logic        pass2_row;
  logic        quad_beats;
  logic        last_beats;
  logic        last_over_quad;
  logic [18:0] sum_addend;
  logic [12:0] sum_low_next;

  assign pass1_row      = c_valid && ((state == PASS1) || (state == DRAIN1));
  assign pass2_row      = c_valid && ((state == PASS2) || (state == DRAIN2));
  assign quad_beats     = c_quad_mag > peak;
  assign last_beats     = c_last_mag > peak;
  assign last_over_quad = c_last_mag > c_quad_mag;
  assign sum_addend     = pass1_row ? c_row_sum : 19'd0;
  assign sum_low_next   = {1'b0, sum_low} + {1'b0, sum_addend[11:0]};

  // sum kept in two halves with the carry registered between them
  always_ff @(posedge clk) begin
    if ((state == IDLE) && fp_start) begin
      sum_low   <= 12'd0;
      sum_high  <= 13'd0;
      sum_carry <= 1'b0;
    end else begin
      sum_low   <= sum_low_next[11:0];
      sum_high  <= sum_high + {6'd0, sum_addend[18:12]} + {12'd0, sum_carry};
      sum_carry <= sum_low_next[12];
    end
  end

  // ties keep the lower tap
  always_ff @(posedge clk) begin
    if ((state == IDLE) && fp_start) begin
      peak      <= 17'd0;
      peak_row  <= 7'd0;
      peak_lane <= 3'd0;
    end else if (pass1_row && last_beats && last_over_quad) begin
      peak      <= c_last_mag;
      peak_row  <= c_row;
      peak_lane <= c_last_lane;
    end else if (pass1_row && quad_beats) begin
      peak      <= c_quad_mag;
      peak_row  <= c_row;
      peak_lane <= {1'b0, c_quad_lane};
    end
  end

  logic [9:0]  front_value;
  logic [2:0]  front_lane;
  logic [9:0]  back_value;
  logic [6:0]  back_row;
  logic [2:0]  back_lane;
  logic        front_upper;
  logic        back_new;
  logic        front_wins;

  assign front_upper = c_candidate[1] > c_candidate[0];
  assign front_value = front_upper ? c_candidate[1] : c_candidate[0];
  assign front_lane  = front_upper ? c_candidate_lane[1] : c_candidate_lane[0];
  assign back_new    = c_candidate[2] > best;
  assign back_value  = back_new ? c_candidate[2] : best;
  assign back_row    = back_new ? c_row : best_row;
  assign back_lane   = back_new ? c_candidate_lane[2] : best_lane;
  assign front_wins  = front_value > back_value;

  // no hit leaves K = 0 at the peak
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      best      <= 10'd0;
      best_row  <= peak_row;
      best_lane <= peak_lane;
    end else if (pass2_row) begin
      best      <= front_wins ? front_value : back_value;
      best_row  <= front_wins ? c_row : back_row;
      best_lane <= front_wins ? front_lane : back_lane;
    end
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================
  logic [17:0] floor_step;
  logic [18:0] peak_step;
  logic [15:0] floor_value;
  logic [20:0] noise_threshold;
  logic [16:0] noise_clamped;

  assign floor_value     = {sum_high, sum_low[11:9]};
  assign floor_step      = {2'b00, floor_product} + (gain_bits[0] ? {2'b00, floor_value} : 18'd0) + (gain_bits[1] ? {1'b0, floor_value, 1'b0} : 18'd0);
  assign peak_step       = {2'b00, peak_product} + (frac_bits[0] ? {2'b00, peak} : 19'd0) + (frac_bits[1] ? {1'b0, peak, 1'b0} : 19'd0);
  assign noise_threshold = {floor_product, floor_fraction[5:1]};
  assign noise_clamped   = (noise_threshold[20:17] != 4'd0) ? 17'h1FFFF : noise_threshold[16:0];

  // two multiplier bits per step, low product bits shifted out
  always_ff @(posedge clk) begin
    if ((state == DRAIN1) && (multiply_step == 3'd0)) begin
      floor_product  <= 16'd0;
      floor_fraction <= 6'd0;
      peak_product   <= 17'd0;
      gain_bits      <= fp_noise_gain;
      frac_bits      <= fp_peak_frac;
    end else if ((multiply_step >= 3'd1) && (multiply_step <= 3'd4)) begin
      floor_product  <= floor_step[17:2];
      floor_fraction <= {floor_step[1:0], floor_fraction[5:2]};
      peak_product   <= peak_step[18:2];
      gain_bits      <= {2'b00, gain_bits[7:2]};
      frac_bits      <= {2'b00, frac_bits[7:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_step == 3'd5) begin
      threshold <= (noise_clamped > peak_product) ? noise_clamped : peak_product;
    end
  end

  // ==========================================================================
  // Frame placement and timestamp
  // ==========================================================================
  logic [9:0]  anchor_trial;
  logic [8:0]  anchor_reduced;
  logic [20:0] stamp_low_base;
  logic [9:0]  peak_offset;
  logic [6:0]  fraction_low;
  logic [19:0] correction_low;
  logic [20:0] stamp_low_final;

  assign anchor_trial    = {anchor_mod, anchor[22]};
  assign anchor_reduced  = anchor_trial[8:0] - SYMBOL[8:0];
  assign stamp_low_base  = {1'b0, stamp[19:0]} + {1'b0, anchor[12:0], 7'd0};
  assign peak_offset     = {1'b0, anchor_mod} - {1'b0, peak_tap};
  assign fraction_low    = (m0_over || m1_under) ? 7'd0 : quotient;
  assign correction_low  = {{2{correction[10]}}, correction, fraction_low};
  assign stamp_low_final = {1'b0, stamp[19:0]} + {1'b0, correction_low};

  // pk_f mod 508 by long division during pass 1, timed by the row counter
  always_ff @(posedge clk) begin
    if ((state == IDLE) && fp_start) begin
      anchor     <= fp_anchor;
      anchor_mod <= 9'd0;
    end else if ((state == PASS1) && (fp_rd_row >= 7'd2) && (fp_rd_row <= 7'd24)) begin
      anchor     <= {anchor[21:0], 1'b0};
      anchor_mod <= (anchor_trial >= SYMBOL) ? anchor_reduced : anchor_trial[8:0];
    end
  end

  // stamp starts as tb_start + 128*pk_f and ends as TS
  always_ff @(posedge clk) begin
    if ((state == IDLE) && fp_start) begin
      stamp <= fp_tb_start;
    end else if ((state == PASS1) && (fp_rd_row == 7'd0)) begin
      stamp[19:0] <= stamp_low_base[19:0];
      stamp_carry <= stamp_low_base[20];
    end else if ((state == PASS1) && (fp_rd_row == 7'd1)) begin
      stamp[39:20] <= stamp[39:20] + {10'd0, anchor[22:13]} + {19'd0, stamp_carry};
    end else if (state == STAMP_LOW) begin
      stamp[19:0] <= stamp_low_final[19:0];
      stamp_carry <= stamp_low_final[20];
    end else if (state == STAMP_HIGH) begin
      stamp[39:20] <= stamp[39:20] + {20{correction[10]}} + {19'd0, stamp_carry};
    end
  end

  // correction = 3 + d - K + (frac == 128), d = (tp - pk_f) mod 508 folded
  // into -254..253
  always_ff @(posedge clk) begin
    if ((state == PREPARE) && (step == 3'd0)) begin
      peak_tap    <= {peak_row, 2'b00} + {1'b0, peak_row, 1'b0} + {6'd0, peak_lane};
      window_last <= (fp_window == 9'd0) ? 9'd0 : ((fp_window > 9'd508) ? 9'd507 : fp_window - 9'd1);
    end
    if ((state == PREPARE) && (step == 3'd1)) begin
      offset <= peak_offset[9] ? peak_offset[8:0] + SYMBOL[8:0] : peak_offset[8:0];
    end
    if ((state == PREPARE) && (step == 3'd2)) begin
      if (offset <= 9'd254) begin
        correction <= 11'd3 - {2'b00, offset};
      end else begin
        correction <= 11'd511 - {2'b00, offset};
      end
    end
    if ((state == DRAIN2) && drained) begin
      correction <= correction - {2'b00, best[8:0]};
      fp_tap     <= {best_row, 2'b00} + {1'b0, best_row, 1'b0} + {6'd0, best_lane};
    end
    if (state == SETUP) begin
      correction <= correction + {10'd0, !m0_reaches && m1_short};
    end
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================
  logic [17:0] remainder_shifted;
  logic [18:0] remainder_trial;

  assign m0_reaches        = m0 >= threshold;
  assign m1_short          = m1 <= threshold;
  assign remainder_shifted = {remainder, 1'b0};
  assign remainder_trial   = {1'b0, remainder_shifted} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if ((state == EDGE_WAIT) && a_valid && !have_m0) begin
      m0 <= lane_pick(a_mag, prev_lane);
    end
    if ((state == EDGE_WAIT) && a_valid && have_m0) begin
      m1 <= lane_pick(a_mag, best_lane);
    end
    if (state == SETUP) begin
      m0_over   <= m0_reaches;
      m1_under  <= m1_short;
      remainder <= threshold - m0;
      divisor   <= m1 - m0;
      quotient  <= 7'd0;
    end
    if (state == DIVIDE) begin
      remainder <= remainder_trial[18] ? remainder_shifted[16:0] : remainder_trial[16:0];
      quotient  <= {quotient[5:0], !remainder_trial[18]};
    end
  end

  // ==========================================================================
  // Read sequencing
  // ==========================================================================
  logic [6:0] next_row;
  logic [9:0] covered_next;

  assign drained      = !fp_rd_en && (pending == 7'd0) && !read_valid && !a_valid && !b_valid && !c_valid;
  assign next_row     = (fp_rd_row == 7'd0) ? LAST_ROW : fp_rd_row - 7'd1;
  assign covered_next = covered + ((next_row == LAST_ROW) ? 10'd4 : 10'd6);

  // pass 2 walks down from the peak row until the window is covered
  always_ff @(posedge clk) begin
    if ((state == IDLE) && fp_start) begin
      fp_rd_row <= 7'd0;
    end else if (state == PASS1) begin
      fp_rd_row <= fp_rd_row + 7'd1;
    end else if ((state == PREPARE) && (step == 3'd2)) begin
      fp_rd_row <= peak_row;
      covered   <= {7'd0, peak_lane};
    end else if (state == PASS2) begin
      fp_rd_row <= next_row;
      covered   <= covered_next;
    end else if ((state == DRAIN2) && drained) begin
      fp_rd_row <= prev_row;
    end else if (state == FETCH) begin
      fp_rd_row <= best_row;
    end
  end

  always_comb begin
    if (best_lane != 3'd0) begin
      prev_row  = best_row;
      prev_lane = best_lane - 3'd1;
    end else if (best_row == 7'd0) begin
      prev_row  = LAST_ROW;
      prev_lane = 3'd3;
    end else begin
      prev_row  = best_row - 7'd1;
      prev_lane = 3'd5;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  logic pass2_last;

  assign pass2_last = (covered >= {1'b0, window_last}) || (next_row == peak_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      step          <= 3'd0;
      pending       <= 7'd0;
      multiply_step <= 3'd0;
      have_m0       <= 1'b0;
      fp_rd_en      <= 1'b0;
      fp_done       <= 1'b0;
      a_valid       <= 1'b0;
      b_valid       <= 1'b0;
      c_valid       <= 1'b0;
    end else begin
      a_valid <= read_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      pending <= pending + {6'd0, fp_rd_en} - {6'd0, fp_rd_valid};
      fp_done <= 1'b0;

      if ((state == DRAIN1) && drained) begin
        multiply_step <= 3'd1;
      end else if (multiply_step == 3'd5) begin
        multiply_step <= 3'd0;
      end else if (multiply_step != 3'd0) begin
        multiply_step <= multiply_step + 3'd1;
      end

      case (state)
        IDLE: begin
          if (fp_start) begin
            state    <= PASS1;
            fp_rd_en <= 1'b1;
          end
        end
        PASS1: begin
          if (fp_rd_row == LAST_ROW) begin
            state    <= DRAIN1;
            fp_rd_en <= 1'b0;
          end
        end
        DRAIN1: begin
          if (drained) begin
            state <= PREPARE;
            step  <= 3'd0;
          end
        end
        // Pass 2 reads start two cycles before the threshold is written, so a read
        // latency of at least one cycle is required.
        PREPARE: begin
          step <= step + 3'd1;
          if (step == 3'd2) begin
            state    <= PASS2;
            fp_rd_en <= 1'b1;
          end
        end
        PASS2: begin
          if (pass2_last) begin
            state    <= DRAIN2;
            fp_rd_en <= 1'b0;
          end
        end
        DRAIN2: begin
          if (drained) begin
            state    <= FETCH;
            fp_rd_en <= 1'b1;
            have_m0  <= 1'b0;
          end
        end
        FETCH: begin
          state <= EDGE_WAIT;
        end
        EDGE_WAIT: begin
          fp_rd_en <= 1'b0;
          if (a_valid) begin
            have_m0 <= 1'b1;
          end
          if (a_valid && have_m0) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= DIVIDE;
          step  <= 3'd0;
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == DIVIDE_BITS - 3'd1) begin
            state <= STAMP_LOW;
          end
        end
        STAMP_LOW: begin
          state <= STAMP_HIGH;
        end
        STAMP_HIGH: begin
          state   <= IDLE;
          fp_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  assign fp_ts       = stamp;
  assign fp_peak     = peak;
  assign fp_peak_tap = peak_tap;
  assign fp_floor    = {1'b0, floor_value};

endmodule
