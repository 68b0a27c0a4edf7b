// ============================================================================
// sfd_regs.sv : host registers and hclk side of the crossings
// ============================================================================
module sfd_regs (
  input  logic         hclk,
  input  logic         hresetn,

  // Register port
  input  logic         write_enable,
  input  logic [10:0]  write_address,
  input  logic [31:0]  write_data,
  input  logic [10:0]  read_address,
  output logic [31:0]  read_data,
  input  logic         config_write_busy,
  output logic         config_copy_busy,
  input  logic         cir_read_wait,
  output logic         cir_read_done,
  output logic         sample_in_reset,

  // Sample-domain levels
  input  logic         rst_sample_n,
  input  logic         frame_active_level,

  // Configuration copy
  output logic         copy_request,
  input  logic         copy_acknowledge,
  output logic [253:0] copy_code,
  output logic [4:0]   copy_code_index,
  output logic [7:0]   copy_seed_ratio,
  output logic [6:0]   copy_det_pre,
  output logic [3:0]   copy_det_post,
  output logic [3:0]   copy_class_thr,
  output logic [8:0]   copy_fp_window,
  output logic [7:0]   copy_noise_gain,
  output logic [7:0]   copy_peak_frac,
  output logic [15:0]  copy_frame_limit,
  output logic         host_hold_level,

  // CIR read
  output logic         cir_request,
  input  logic         cir_acknowledge,

  // Status return
  input  logic         return_request,
  output logic         return_acknowledge,
  input  logic [2:0]   return_result,
  input  logic [7:0]   return_frame,
  input  logic         return_overrun,
  input  logic         return_start_during_frame,
  input  logic         return_gap,
  input  logic         return_record,
  input  logic [39:0]  return_ts,
  input  logic [8:0]   return_fp_tap,
  input  logic [8:0]   return_peak_tap,
  input  logic [6:0]   return_n_acc,
  input  logic [16:0]  return_peak,
  input  logic [16:0]  return_floor,
  input  logic [7:0]   return_cir_frame,
  input  logic         return_cir_valid
);

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================
  localparam logic [10:0] ADDRESS_ID          = 11'd0;
  localparam logic [10:0] ADDRESS_CTRL        = 11'd1;
  localparam logic [10:0] ADDRESS_STATUS      = 11'd2;
  localparam logic [10:0] ADDRESS_CODE_INDEX  = 11'd3;
  localparam logic [10:0] ADDRESS_CODE        = 11'd4;
  localparam logic [10:0] ADDRESS_SEED_CFG    = 11'd12;
  localparam logic [10:0] ADDRESS_DET_CFG     = 11'd13;
  localparam logic [10:0] ADDRESS_FP_CFG      = 11'd14;
  localparam logic [10:0] ADDRESS_FRAME_LIMIT = 11'd15;
  localparam logic [10:0] ADDRESS_TS_LO       = 11'd16;
  localparam logic [10:0] ADDRESS_TS_HI       = 11'd17;
  localparam logic [10:0] ADDRESS_FP_INFO     = 11'd18;
  localparam logic [10:0] ADDRESS_PEAK_MAG    = 11'd19;
  localparam logic [10:0] ADDRESS_NOISE_FLOOR = 11'd20;

  localparam logic [31:0] ID_VALUE = 32'h5FD0_0001;

  // ==========================================================================
  // Synchronizers from the sample domain
  // ==========================================================================
  logic sample_running;
  logic frame_active_sync;
  logic copy_acknowledge_sync;
  logic cir_acknowledge_sync;
  logic return_request_sync;

  // Left without reset so that the sample reset stays visible through an
  // hclk reset.
  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sample_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_sample_n),
    .q     (sample_running)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_frame_active_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (frame_active_level),
    .q     (frame_active_sync)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_copy_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (copy_acknowledge),
    .q     (copy_acknowledge_sync)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cir_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cir_acknowledge),
    .q     (cir_acknowledge_sync)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_return_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (return_request),
    .q     (return_request_sync)
  );

  assign sample_in_reset = ~sample_running;

  // ==========================================================================
  // Host writes
  // ==========================================================================
  logic       write_ctrl;
  logic       write_status;
  logic       write_code_index;
  logic [7:0] write_code;
  logic       write_seed_cfg;
  logic       write_det_cfg;
  logic       write_fp_cfg;
  logic       write_frame_limit;
  logic       config_written;

  assign write_ctrl        = write_enable & (write_address == ADDRESS_CTRL);
  assign write_status      = write_enable & (write_address == ADDRESS_STATUS);
  assign write_code_index  = write_enable & (write_address == ADDRESS_CODE_INDEX);
  assign write_seed_cfg    = write_enable & (write_address == ADDRESS_SEED_CFG);
  assign write_det_cfg     = write_enable & (write_address == ADDRESS_DET_CFG);
  assign write_fp_cfg      = write_enable & (write_address == ADDRESS_FP_CFG);
  assign write_frame_limit = write_enable & (write_address == ADDRESS_FRAME_LIMIT);

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      write_code[word] = write_enable & (write_address == ADDRESS_CODE + 11'(word));
    end
  end

  assign config_written = write_code_index
                        | (|write_code)
                        | write_seed_cfg
                        | write_det_cfg
                        | write_fp_cfg
                        | write_frame_limit;

  // ==========================================================================
  // Control and configuration registers
  // ==========================================================================
  logic         host_hold_next;
  logic [4:0]   code_index;
  logic [4:0]   code_index_next;
  logic [255:0] code;
  logic [255:0] code_next;
  logic [7:0]   seed_ratio;
  logic [7:0]   seed_ratio_next;
  logic [6:0]   det_pre;
  logic [6:0]   det_pre_next;
  logic [3:0]   det_post;
  logic [3:0]   det_post_next;
  logic [3:0]   class_thr;
  logic [3:0]   class_thr_next;
  logic [8:0]   fp_window;
  logic [8:0]   fp_window_next;
  logic [7:0]   noise_gain;
  logic [7:0]   noise_gain_next;
  logic [7:0]   peak_frac;
  logic [7:0]   peak_frac_next;
  logic [15:0]  frame_limit;
  logic [15:0]  frame_limit_next;

  assign host_hold_next   = write_ctrl        ? write_data[0]     : host_hold_level;
  assign code_index_next  = write_code_index  ? write_data[4:0]   : code_index;
  assign seed_ratio_next  = write_seed_cfg    ? write_data[7:0]   : seed_ratio;
  assign det_pre_next     = write_det_cfg     ? write_data[6:0]   : det_pre;
  assign det_post_next    = write_det_cfg     ? write_data[11:8]  : det_post;
  assign class_thr_next   = write_det_cfg     ? write_data[19:16] : class_thr;
  assign fp_window_next   = write_fp_cfg      ? write_data[8:0]   : fp_window;
  assign noise_gain_next  = write_fp_cfg      ? write_data[23:16] : noise_gain;
  assign peak_frac_next   = write_fp_cfg      ? write_data[31:24] : peak_frac;
  assign frame_limit_next = write_frame_limit ? write_data[15:0]  : frame_limit;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      code_next[32*word +: 32] = write_code[word] ? write_data : code[32*word +: 32];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      host_hold_level <= 1'b0;
      code_index      <= 5'd9;
      code            <= '0;
      seed_ratio      <= 8'd8;
      det_pre         <= 7'd32;
      det_post        <= 4'd6;
      class_thr       <= 4'd8;
      fp_window       <= 9'd64;
      noise_gain      <= 8'd32;
      peak_frac       <= 8'd64;
      frame_limit     <= 16'h4000;
    end else begin
      host_hold_level <= host_hold_next;
      code_index      <= code_index_next;
      code            <= code_next;
      seed_ratio      <= seed_ratio_next;
      det_pre         <= det_pre_next;
      det_post        <= det_post_next;
      class_thr       <= class_thr_next;
      fp_window       <= fp_window_next;
      noise_gain      <= noise_gain_next;
      peak_frac       <= peak_frac_next;
      frame_limit     <= frame_limit_next;
    end
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  logic sample_in_reset_delayed;
  logic sample_reset_end;
  logic config_dirty;
  logic config_dirty_next;
  logic copy_start;
  logic copy_request_next;

  assign sample_reset_end = sample_in_reset_delayed & ~sample_in_reset;

  // A copy never starts while a configuration write is in its address or
  // data phase, because the bundle must not change under the request. Nor
  // does it start during hresetn, which would load the reset values into the
  // bundle while the sample side may still capture it.
  assign copy_start = hresetn
                    & config_dirty
                    & ~copy_request
                    & ~copy_acknowledge_sync
                    & ~sample_in_reset
                    & ~sample_in_reset_delayed
                    & ~config_write_busy;

  always_comb begin
    config_dirty_next = config_dirty;
    if (config_written || sample_reset_end) begin
      config_dirty_next = 1'b1;
    end else if (copy_start) begin
      config_dirty_next = 1'b0;
    end
  end

  always_comb begin
    copy_request_next = copy_request;
    if (copy_request) begin
      if (copy_acknowledge_sync || sample_in_reset) begin
        copy_request_next = 1'b0;
      end
    end else if (copy_start) begin
      copy_request_next = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      sample_in_reset_delayed <= 1'b0;
      config_dirty            <= 1'b1;
      copy_request            <= 1'b0;
    end else begin
      sample_in_reset_delayed <= sample_in_reset;
      config_dirty            <= config_dirty_next;
      copy_request            <= copy_request_next;
    end
  end

  assign config_copy_busy = copy_request;

  // Copy bundle
  // Loaded when a copy starts and left without reset, because the sample
  // side can still capture it after hresetn has reset the registers above.
  always_ff @(posedge hclk) begin
    if (copy_start) begin
      copy_code        <= code[253:0];
      copy_code_index  <= code_index;
      copy_seed_ratio  <= seed_ratio;
      copy_det_pre     <= det_pre;
      copy_det_post    <= det_post;
      copy_class_thr   <= class_thr;
      copy_fp_window   <= fp_window;
      copy_noise_gain  <= noise_gain;
      copy_peak_frac   <= peak_frac;
      copy_frame_limit <= frame_limit;
    end
  end

  // ==========================================================================
  // CIR read request
  // ==========================================================================
  logic cir_request_next;

  always_comb begin
    cir_request_next = cir_request;
    if (cir_request) begin
      if (cir_acknowledge_sync || sample_in_reset || !cir_read_wait) begin
        cir_request_next = 1'b0;
      end
    end else if (cir_read_wait && !cir_acknowledge_sync && !sample_in_reset) begin
      cir_request_next = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cir_request <= 1'b0;
    end else begin
      cir_request <= cir_request_next;
    end
  end

  assign cir_read_done = cir_request & cir_acknowledge_sync;

  // ==========================================================================
  // Status return
  // ==========================================================================
  logic        return_capture;
  logic [3:0]  flag_clear;
  logic        overrun_flag;
  logic        overrun_next;
  logic        start_during_frame_flag;
  logic        start_during_frame_next;
  logic        gap_flag;
  logic        gap_next;
  logic        frame_done_flag;
  logic        frame_done_next;
  logic [2:0]  last_result;
  logic [7:0]  last_frame;
  logic [7:0]  cir_frame;
  logic        cir_valid;
  logic [39:0] result_ts;
  logic [8:0]  result_fp_tap;
  logic [8:0]  result_peak_tap;
  logic [6:0]  result_n_acc;
  logic [16:0] result_peak;
  logic [16:0] result_floor;

  assign return_capture = return_request_sync & ~return_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      return_acknowledge <= 1'b0;
    end else if (return_capture) begin
      return_acknowledge <= 1'b1;
    end else if (!return_request_sync) begin
      return_acknowledge <= 1'b0;
    end
  end

  // Sticky flags, a set wins over a clear in the same cycle
  assign flag_clear = write_status ? write_data[11:8] : 4'd0;

  assign overrun_next            = (overrun_flag & ~flag_clear[0]) | (return_capture & return_overrun);
  assign start_during_frame_next = (start_during_frame_flag & ~flag_clear[1]) | (return_capture & return_start_during_frame);
  assign gap_next                = (gap_flag & ~flag_clear[2]) | (return_capture & return_gap);
  assign frame_done_next         = (frame_done_flag & ~flag_clear[3]) | return_capture;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      overrun_flag            <= 1'b0;
      start_during_frame_flag <= 1'b0;
      gap_flag                <= 1'b0;
      frame_done_flag         <= 1'b0;
    end else begin
      overrun_flag            <= overrun_next;
      start_during_frame_flag <= start_during_frame_next;
      gap_flag                <= gap_next;
      frame_done_flag         <= frame_done_next;
    end
  end

  // Frame summary. A status return captured while SAMPLE_IN_RESET reads 1 is
  // taken whole but for CIR_VALID, which a sample-domain reset clears: the
  // host page is undefined from then until a later frame swaps pages.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      last_result <= 3'd0;
      last_frame  <= 8'd0;
      cir_frame   <= 8'd0;
      cir_valid   <= 1'b0;
    end else if (return_capture) begin
      last_result <= return_result;
      last_frame  <= return_frame;
      cir_frame   <= return_cir_frame;
      cir_valid   <= return_cir_valid & ~sample_in_reset;
    end else if (sample_in_reset) begin
      cir_valid   <= 1'b0;
    end
  end

  // Results of the last frame with a record
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      result_ts       <= '0;
      result_fp_tap   <= '0;
      result_peak_tap <= '0;
      result_n_acc    <= '0;
      result_peak     <= '0;
      result_floor    <= '0;
    end else if (return_capture && return_record) begin
      result_ts       <= return_ts;
      result_fp_tap   <= return_fp_tap;
      result_peak_tap <= return_peak_tap;
      result_n_acc    <= return_n_acc;
      result_peak     <= return_peak;
      result_floor    <= return_floor;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // Host-written fields are read from their next-state values, so a read in
  // the address phase after a write returns the written value. The sticky
  // flags show a clear at once but a status return only from the next cycle,
  // so one read never mixes two returns. CIR_VALID is masked with
  // SAMPLE_IN_RESET, because its register is cleared only one edge after the
  // level rises.
  logic [31:0] status_word;

  always_comb begin
    status_word        = '0;
    status_word[0]     = config_dirty_next | copy_request_next;
    status_word[1]     = sample_in_reset;
    status_word[2]     = frame_active_sync;
    status_word[3]     = cir_valid & ~sample_in_reset;
    status_word[6:4]   = last_result;
    status_word[8]     = overrun_flag & ~flag_clear[0];
    status_word[9]     = start_during_frame_flag & ~flag_clear[1];
    status_word[10]    = gap_flag & ~flag_clear[2];
    status_word[11]    = frame_done_flag & ~flag_clear[3];
    status_word[23:16] = last_frame;
    status_word[31:24] = cir_frame;
  end

  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_ID:          read_data = ID_VALUE;
      ADDRESS_CTRL:        read_data = {31'd0, host_hold_next};
      ADDRESS_STATUS:      read_data = status_word;
      ADDRESS_CODE_INDEX:  read_data = {27'd0, code_index_next};
      ADDRESS_CODE + 0:    read_data = code_next[31:0];
      ADDRESS_CODE + 1:    read_data = code_next[63:32];
      ADDRESS_CODE + 2:    read_data = code_next[95:64];
      ADDRESS_CODE + 3:    read_data = code_next[127:96];
      ADDRESS_CODE + 4:    read_data = code_next[159:128];
      ADDRESS_CODE + 5:    read_data = code_next[191:160];
      ADDRESS_CODE + 6:    read_data = code_next[223:192];
      ADDRESS_CODE + 7:    read_data = code_next[255:224];
      ADDRESS_SEED_CFG:    read_data = {24'd0, seed_ratio_next};
      ADDRESS_DET_CFG:     read_data = {12'd0, class_thr_next, 4'd0, det_post_next, 1'b0, det_pre_next};
      ADDRESS_FP_CFG:      read_data = {peak_frac_next, noise_gain_next, 7'd0, fp_window_next};
      ADDRESS_FRAME_LIMIT: read_data = {16'd0, frame_limit_next};
      ADDRESS_TS_LO:       read_data = result_ts[31:0];
      ADDRESS_TS_HI:       read_data = {15'd0, result_fp_tap, result_ts[39:32]};
      ADDRESS_FP_INFO:     read_data = {result_n_acc, result_peak_tap, 7'd0, result_fp_tap};
      ADDRESS_PEAK_MAG:    read_data = {15'd0, result_peak};
      ADDRESS_NOISE_FLOOR: read_data = {15'd0, result_floor};
      default:             read_data = '0;
    endcase
  end

endmodule
