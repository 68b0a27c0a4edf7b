// ============================================================================
// sfd_frame_ctrl.sv : frame sequence, symbol windows and timestamp record
// ============================================================================

module sfd_frame_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // Start strobe and stream at S1
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [4:0]   in_code_index,
  input  logic [39:0]  in_time,

  // Active configuration
  input  logic [4:0]   cfg_code_index,
  input  logic [6:0]   cfg_det_pre,
  input  logic [3:0]   cfg_det_post,
  input  logic [15:0]  cfg_frame_limit,
  input  logic         cfg_wait,
  input  logic         host_hold,

  // Frame state
  output logic         frame_active,
  output logic         frame_running,
  output logic         accumulating,
  output logic         frame_begin,
  output logic         working_page,

  // Block at S4
  output logic         valid_s4,
  output logic         block_valid_s4,
  output logic [6:0]   block_row_s4,
  output logic [1:0]   block_phase_s4,

  // Block controls at S5
  output logic         block_valid_s5,
  output logic [5:0]   window_lanes_s5,
  output logic         window_close_s5,
  output logic [5:0]   seed_old_lanes_s5,
  output logic [5:0]   seed_new_lanes_s5,
  output logic         seed_close_s5,
  output logic [1:0]   seed_index_s5,
  output logic [5:0]   write_lanes_s5,
  output logic [5:0]   add_lanes_s5,
  output logic         first_write_s5,

  // Detector results, seed at S10, symbol at S12
  input  logic         seed_done,
  input  logic [1:0]   seed_index,
  input  logic         seed_pass,
  input  logic [8:0]   seed_peak_position,
  input  logic         symbol_done,
  input  logic [1:0]   symbol_class,
  input  logic [22:0]  symbol_peak_position,
  input  logic         sfd_hit,

  // First-path search
  output logic         fp_start,
  output logic [22:0]  fp_anchor,
  output logic [39:0]  fp_tb_start,
  input  logic         fp_done,
  input  logic [39:0]  fp_ts,
  input  logic [8:0]   fp_tap,
  input  logic [8:0]   fp_peak_tap,
  input  logic [16:0]  fp_peak,
  input  logic [16:0]  fp_floor,

  // Record
  output logic         ts_valid,
  input  logic         ts_ready,
  output logic [63:0]  ts_record,

  // Status return
  output logic         status_valid,
  output logic [2:0]   status_result,
  output logic [7:0]   status_frame,
  output logic         status_overrun,
  output logic         status_start_during_frame,
  output logic         status_gap,
  output logic [39:0]  status_ts,
  output logic [8:0]   status_fp_tap,
  output logic [8:0]   status_peak_tap,
  output logic [6:0]   status_n_acc,
  output logic [16:0]  status_peak,
  output logic [16:0]  status_floor,
  output logic [7:0]   status_cir_frame,
  output logic         status_cir_valid
);

  localparam logic [2:0]  RESULT_RECORD        = 3'd1;
  localparam logic [2:0]  RESULT_FALSE_START   = 3'd2;
  localparam logic [2:0]  RESULT_TIMEOUT       = 3'd3;
  localparam logic [2:0]  RESULT_CODE_MISMATCH = 3'd4;

  localparam logic [1:0]  CLASS_ZERO  = 2'b00;
  localparam logic [1:0]  CLASS_PLUS  = 2'b01;
  localparam logic [1:0]  CLASS_NONE  = 2'b10;

  localparam logic [6:0]  WARM_CYCLES = 7'd85;
  localparam logic [22:0] DELAY       = 23'd1016;
  localparam logic [22:0] SEED_CLOSE  = 23'd1523;
  localparam logic [22:0] FIRST_END   = 23'd1524;

  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    ACCUMULATE = 2'd1,
    SEARCH     = 2'd2
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Lane masks from a signed block offset
  // ==========================================================================

  // Lanes j with offset + j >= 0
  function automatic logic [5:0] lanes_from(input logic [23:0] offset);
    logic [5:0] mask;
    mask = 6'd0;
    for (int j = 0; j < 6; j++) begin
      mask[j] = !offset[23] || ((offset[23:3] == 21'h1FFFFF) && ({1'b0, offset[2:0]} + 4'(j) >= 4'd8));
    end
    return mask;
  endfunction

  // Lanes j with j <= offset
  function automatic logic [5:0] lanes_upto(input logic [23:0] offset);
    logic [5:0] mask;
    mask = 6'd0;
    for (int j = 0; j < 6; j++) begin
      mask[j] = !offset[23] && ((offset[23:3] != 21'd0) || (offset[2:0] >= 3'(j)));
    end
    return mask;
  endfunction

  // ==========================================================================
  // Warm-up and start decision at S1
  // ==========================================================================

  logic [6:0] warm_count;
  logic       warm;
  logic       start_seen;
  logic       start_ready;
  logic       accept;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_count <= 7'd0;
    end else if (in_valid && !warm) begin
      warm_count <= warm_count + 7'd1;
    end
  end

  assign warm        = (warm_count == WARM_CYCLES);
  assign start_seen  = in_start && in_valid;
  assign start_ready = (state == IDLE) && warm && !cfg_wait;
  assign accept      = start_seen && start_ready && (in_code_index == cfg_code_index);
  assign mismatch    = start_seen && start_ready && (in_code_index != cfg_code_index);

  // The bridge applies staged configuration only in cycles with frame_active
  // low, so the term for the deciding cycle keeps the values it compared.
  assign frame_active  = frame_running || (start_seen && start_ready);
  assign frame_running = (state != IDLE);
  assign accumulating  = (state == ACCUMULATE);

  // ==========================================================================
  // Frame configuration
  // ==========================================================================

  logic [3:0]  post;
  logic [22:0] post_wide;
  logic [22:0] pre_wide;
  logic [15:0] limit_units;
  logic [19:0] limit_load;

  assign post        = (cfg_det_post < 4'd3) ? 4'd3 : ((cfg_det_post > 4'd12) ? 4'd12 : cfg_det_post);
  assign post_wide   = {19'd0, post};
  assign pre_wide    = {16'd0, cfg_det_pre};
  assign limit_units = (cfg_frame_limit == 16'd0) ? 16'd1 : cfg_frame_limit;

  // The strobe may come in cycle start + 16*limit at the latest. sfd_hit is
  // the strobe register, so the counter must reach zero in that same cycle.
  // It is loaded at edge start + 1, which makes the load 16*limit - 2.
  assign limit_load = {limit_units - 16'd1, 4'b1110};

  // ==========================================================================
  // Block membership S3 and S4
  // ==========================================================================

  // block_advance (S3) and block_valid_s4 are registered from the next
  // state, so the block position and region offset updates they select
  // decode no state in their own cycle.
  logic valid_s3;
  logic first_s3;
  logic block_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3       <= 1'b0;
      first_s3       <= 1'b0;
      block_advance  <= 1'b0;
      valid_s4       <= 1'b0;
      block_valid_s4 <= 1'b0;
    end else begin
      valid_s3       <= in_valid;
      first_s3       <= accept;
      block_advance  <= in_valid && (accept || (state == ACCUMULATE)) && (state_next == ACCUMULATE);
      valid_s4       <= valid_s3;
      block_valid_s4 <= block_advance && (state_next == ACCUMULATE);
    end
  end

  // ==========================================================================
  // Block position at S4
  // ==========================================================================

  // Lane 0 of the block is frame sample a at tap 6*row + 2*phase of slot.
  // A block with phase 0 or 1 at row 84 crosses into the next slot, a block
  // with phase 2 at row 83 ends its slot on taps 504 to 507.
  logic [22:0] block_a;
  logic [6:0]  block_row;
  logic [1:0]  block_phase;
  logic [1:0]  block_slot;
  logic        block_split;
  logic        block_tail;

  assign block_split   = (block_phase != 2'd2) && (block_row == 7'd84);
  assign block_tail    = (block_phase == 2'd2) && (block_row == 7'd83);

  always_ff @(posedge clk) begin
    if (block_advance) begin
      if (first_s3) begin
        block_a     <= 23'd0;
        block_row   <= 7'd0;
        block_phase <= 2'd0;
        block_slot  <= 2'd0;
      end else begin
        block_a <= block_a + 23'd6;
        if (block_split || block_tail) begin
          block_row   <= 7'd0;
          block_phase <= (block_phase == 2'd2) ? 2'd0 : block_phase + 2'd1;
          block_slot  <= (block_slot == 2'd3) ? 2'd3 : block_slot + 2'd1;
        end else begin
          block_row <= block_row + 7'd1;
        end
      end
    end
  end

  assign block_row_s4   = block_row;
  assign block_phase_s4 = block_phase;

  // ==========================================================================
  // Symbol window of the live stream
  // ==========================================================================

  logic        window_valid;
  logic [22:0] window_open;
  logic [22:0] window_close;
  logic [2:0]  symbol_index;
  logic [23:0] open_offset;
  logic [23:0] close_offset;
  logic [5:0]  window_lanes;
  logic        window_close_here;

  assign open_offset       = {1'b0, block_a} - {1'b0, window_open};
  assign close_offset      = {1'b0, window_close} - {1'b0, block_a};
  assign window_lanes      = window_valid ? (lanes_from(open_offset) & lanes_upto(close_offset)) : 6'd0;
  assign window_close_here = window_valid && !close_offset[23] && (close_offset[22:0] <= 23'd5);

  // Next window: C = pk + base + POST, O = max(C_previous + 1, C - PRE - POST)
  logic        next_pending;
  logic        next_store;
  logic [22:0] next_close;
  logic [22:0] next_low;
  logic [22:0] seed_close_offset;
  logic [22:0] seed_low_offset;
  logic [22:0] symbol_close_offset;
  logic [22:0] symbol_low_offset;
  logic        load_seed;
  logic        load_symbol;

  assign load_seed   = (state == ACCUMULATE) && seed_done && (seed_index == 2'd0) && seed_pass;
  assign load_symbol = (state == ACCUMULATE) && symbol_done && !sfd_hit;

  // Both candidates are formed from the static margins and selected last,
  // to keep the state decode out of the adders.
  assign seed_close_offset   = FIRST_END + post_wide;
  assign seed_low_offset     = FIRST_END - pre_wide;
  assign symbol_close_offset = 23'd508 + post_wide;
  assign symbol_low_offset   = 23'd508 - pre_wide;

  always_ff @(posedge clk) begin
    next_close <= load_seed ? ({14'd0, seed_peak_position} + seed_close_offset)
                            : (symbol_peak_position + symbol_close_offset);
    next_low   <= load_seed ? ({14'd0, seed_peak_position} + seed_low_offset)
                            : (symbol_peak_position + symbol_low_offset);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_begin) begin
      next_pending <= 1'b0;
      next_store   <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      next_pending <= load_seed || load_symbol;
      next_store   <= next_pending;
      if (next_pending) begin
        window_valid <= 1'b1;
      end else if (block_valid_s4 && window_close_here) begin
        window_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      window_close <= SEED_CLOSE;
      symbol_index <= 3'd2;
    end else if (next_pending) begin
      window_open  <= (next_low > window_close) ? next_low : window_close + 23'd1;
      window_close <= next_close;
      symbol_index <= symbol_index + 3'd1;
    end
  end

  // ==========================================================================
  // Classes and region starts of the delayed stream
  // ==========================================================================

  // Region starts are kept as live sample indices (O + 1016), four symbols
  // deep, which covers the two symbols between the live and delayed streams.
  logic [1:0]  class_table [8];
  logic [22:0] region_table [4];

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      for (int i = 0; i < 8; i++) begin
        class_table[i] <= CLASS_NONE;
      end
    end else if (state == ACCUMULATE) begin
      if (seed_done) begin
        class_table[{1'b0, seed_index}] <= seed_pass ? CLASS_PLUS : CLASS_ZERO;
      end
      if (symbol_done) begin
        class_table[symbol_index] <= symbol_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      region_table[2] <= 23'd1016 + DELAY;
    end else if (next_store) begin
      region_table[symbol_index[1:0]] <= window_open + DELAY;
    end
  end

  logic [2:0]  region_index;
  logic [22:0] region_following;
  logic [23:0] region_offset;
  logic [23:0] offset_step;
  logic        region_step;
  logic [5:0]  next_region_lanes;
  logic        region_cross;
  logic [1:0]  class_current;
  logic [1:0]  class_next;
  logic        accumulate_any;
  logic        accumulate_begin;
  logic [5:0]  accumulate_lanes;
  logic [5:0]  add_lanes;
  logic        first_write;
  logic [6:0]  added_count;

  assign accumulate_any    = (block_a >= DELAY - 23'd2);
  assign accumulate_begin  = (block_a == DELAY - 23'd2);
  assign accumulate_lanes  = !accumulate_any ? 6'd0 : (accumulate_begin ? 6'b111100 : 6'b111111);
  assign first_write       = (block_a < FIRST_END);
  assign next_region_lanes = lanes_from(region_offset);
  assign region_cross      = next_region_lanes[5];
  assign class_current     = class_table[region_index];
  assign class_next        = class_table[region_index + 3'd1];

  for (genvar j = 0; j < 6; j++) begin : g_add
    assign add_lanes[j] = accumulate_lanes[j] && (next_region_lanes[j] ? (class_next == CLASS_PLUS)
                                                                       : (class_current == CLASS_PLUS));
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      region_index <= 3'd0;
      added_count  <= 7'd0;
    end else if (block_valid_s4 && accumulate_any) begin
      if (accumulate_begin && (class_current == CLASS_PLUS)) begin
        added_count <= added_count + 7'd1;
      end
      if (region_cross) begin
        region_index <= region_index + 3'd1;
        if ((class_next == CLASS_PLUS) && (added_count != 7'd127)) begin
          added_count <= added_count + 7'd1;
        end
      end
    end
  end

  // Region offset
  // region_offset is block_a less the live index at which the current region
  // ends. Its next value is formed from registers for both outcomes and the
  // crossing only selects one, which keeps the subtraction out of the loop
  // through lanes_from. frame_begin and first_s3 both register accept, so
  // block_a is 0 at the frame's first block.
  assign region_following = region_table[region_index[1:0] + 2'd2];
  assign region_step      = block_valid_s4 && accumulate_any && region_cross;
  assign offset_step      = block_advance ? 24'd6 : 24'd0;

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      region_offset <= 24'd0 - {1'b0, 23'd508 + DELAY};
    end else if (region_step) begin
      region_offset <= {1'b0, block_a} - {1'b0, region_following} + offset_step;
    end else begin
      region_offset <= region_offset + offset_step;
    end
  end

  // ==========================================================================
  // Block controls at S5
  // ==========================================================================

  logic       seed_block;
  logic       seed_end;
  logic [5:0] seed_old_lanes;
  logic [5:0] seed_new_lanes;

  assign seed_block = (block_slot != 2'd3);
  assign seed_end   = seed_block && (block_split || block_tail);

  always_comb begin
    seed_old_lanes = seed_block ? 6'b111111 : 6'd0;
    seed_new_lanes = 6'd0;
    if (seed_block && block_split) begin
      seed_old_lanes = (block_phase == 2'd0) ? 6'b001111 : 6'b000011;
      if (block_slot != 2'd2) begin
        seed_new_lanes = (block_phase == 2'd0) ? 6'b110000 : 6'b111100;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid_s5 <= 1'b0;
    end else begin
      block_valid_s5 <= block_valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    window_lanes_s5   <= window_lanes;
    window_close_s5   <= window_close_here;
    seed_old_lanes_s5 <= seed_old_lanes;
    seed_new_lanes_s5 <= seed_new_lanes;
    seed_close_s5     <= seed_end;
    seed_index_s5     <= block_slot;
    write_lanes_s5    <= accumulate_lanes & (add_lanes | {6{first_write}});
    add_lanes_s5      <= add_lanes;
    first_write_s5    <= first_write;
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  logic [19:0] limit_count;
  logic        limit_reached;
  logic        false_start;
  logic [7:0]  frame_number;
  logic [39:0] start_time;
  logic        flag_gap;
  logic        flag_start;
  logic        record_overrun;
  logic        end_frame;
  logic [2:0]  end_result;

  assign limit_reached = (limit_count == 20'd0);
  assign false_start   = seed_done && (seed_index == 2'd0) && !seed_pass;

  always_comb begin
    end_frame  = 1'b0;
    end_result = RESULT_RECORD;
    case (state)
      IDLE: begin
        end_frame  = mismatch;
        end_result = RESULT_CODE_MISMATCH;
      end
      ACCUMULATE: begin
        if (!sfd_hit && false_start) begin
          end_frame  = 1'b1;
          end_result = RESULT_FALSE_START;
        end else if (!sfd_hit && limit_reached) begin
          end_frame  = 1'b1;
          end_result = RESULT_TIMEOUT;
        end
      end
      SEARCH: begin
        end_frame  = fp_done;
        end_result = RESULT_RECORD;
      end
      default: begin
        end_frame = 1'b0;
      end
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if (sfd_hit) begin
          state_next = SEARCH;
        end else if (end_frame) begin
          state_next = IDLE;
        end
      end
      SEARCH: begin
        if (fp_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_begin  <= 1'b0;
      fp_start     <= 1'b0;
      frame_number <= 8'd0;
    end else begin
      frame_begin <= accept;
      fp_start    <= (state == ACCUMULATE) && sfd_hit;
      if (accept || mismatch) begin
        frame_number <= frame_number + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      limit_count <= limit_load;
      start_time  <= in_time;
    end else if (limit_count != 20'd0) begin
      limit_count <= limit_count - 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ACCUMULATE) && sfd_hit) begin
      fp_anchor <= symbol_peak_position;
    end
  end

  assign fp_tb_start = start_time;

  // ==========================================================================
  // Status flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      flag_gap   <= 1'b0;
      flag_start <= 1'b0;
    end else if (state != IDLE) begin
      if (!in_valid) begin
        flag_gap <= 1'b1;
      end
      if (start_seen) begin
        flag_start <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Record and pages
  // ==========================================================================

  logic       cir_valid;
  logic [7:0] cir_frame;
  logic       record_frame;
  logic       swap_pages;

  assign record_frame   = (state == SEARCH) && fp_done;
  assign record_overrun = record_frame && ts_valid;
  assign swap_pages     = record_frame && !host_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid  <= 1'b0;
      ts_record <= 64'd0;
    end else if (record_frame && !ts_valid) begin
      ts_valid  <= 1'b1;
      ts_record <= {added_count, fp_tap, frame_number, fp_ts};
    end else if (ts_valid && ts_ready) begin
      ts_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_page <= 1'b0;
      cir_valid    <= 1'b0;
      cir_frame    <= 8'd0;
    end else if (swap_pages) begin
      working_page <= ~working_page;
      cir_valid    <= 1'b1;
      cir_frame    <= frame_number;
    end
  end

  // ==========================================================================
  // Status return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= end_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (end_frame) begin
      status_result             <= end_result;
      status_frame              <= mismatch ? frame_number + 8'd1 : frame_number;
      status_overrun            <= record_overrun;
      status_start_during_frame <= (state != IDLE) && (flag_start || start_seen);
      status_gap                <= (state != IDLE) && (flag_gap || !in_valid);
      status_ts                 <= fp_ts;
      status_fp_tap             <= fp_tap;
      status_peak_tap           <= fp_peak_tap;
      status_n_acc              <= added_count;
      status_peak               <= fp_peak;
      status_floor              <= fp_floor;
      status_cir_frame          <= swap_pages ? frame_number : cir_frame;
      status_cir_valid          <= swap_pages || cir_valid;
    end
  end

endmodule
