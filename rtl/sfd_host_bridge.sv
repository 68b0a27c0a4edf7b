// ============================================================================
// sfd_host_bridge.sv : sample side of the host crossings
// ============================================================================
module sfd_host_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Configuration copy from hclk
  input  logic         copy_request,
  output logic         copy_acknowledge,
  input  logic [253:0] copy_code,
  input  logic [4:0]   copy_code_index,
  input  logic [7:0]   copy_seed_ratio,
  input  logic [6:0]   copy_det_pre,
  input  logic [3:0]   copy_det_post,
  input  logic [3:0]   copy_class_thr,
  input  logic [8:0]   copy_fp_window,
  input  logic [7:0]   copy_noise_gain,
  input  logic [7:0]   copy_peak_frac,
  input  logic [15:0]  copy_frame_limit,
  input  logic         host_hold_level,

  // Active configuration, the code as it stands after the coming edge
  output logic [253:0] cfg_code_next,
  output logic [4:0]   cfg_code_index,
  output logic [7:0]   cfg_seed_ratio,
  output logic [6:0]   cfg_det_pre,
  output logic [3:0]   cfg_det_post,
  output logic [3:0]   cfg_class_thr,
  output logic [8:0]   cfg_fp_window,
  output logic [7:0]   cfg_noise_gain,
  output logic [7:0]   cfg_peak_frac,
  output logic [15:0]  cfg_frame_limit,
  output logic         cfg_wait,
  output logic         host_hold,
  input  logic         frame_active,
  output logic         frame_active_level,

  // CIR read
  input  logic         cir_request,
  output logic         cir_acknowledge,
  input  logic [8:0]   cir_read_tap,
  output logic [31:0]  cir_read_data,
  output logic         host_rd_req,
  output logic [8:0]   host_rd_tap,
  input  logic         host_rd_done,
  input  logic [31:0]  host_rd_data,

  // Frame status from the core
  input  logic         status_valid,
  input  logic [2:0]   status_result,
  input  logic [7:0]   status_frame,
  input  logic         status_overrun,
  input  logic         status_start_during_frame,
  input  logic         status_gap,
  input  logic [39:0]  status_ts,
  input  logic [8:0]   status_fp_tap,
  input  logic [8:0]   status_peak_tap,
  input  logic [6:0]   status_n_acc,
  input  logic [16:0]  status_peak,
  input  logic [16:0]  status_floor,
  input  logic [7:0]   status_cir_frame,
  input  logic         status_cir_valid,

  // Status return to hclk
  output logic         return_request,
  input  logic         return_acknowledge,
  output logic [2:0]   return_result,
  output logic [7:0]   return_frame,
  output logic         return_overrun,
  output logic         return_start_during_frame,
  output logic         return_gap,
  output logic         return_record,
  output logic [39:0]  return_ts,
  output logic [8:0]   return_fp_tap,
  output logic [8:0]   return_peak_tap,
  output logic [6:0]   return_n_acc,
  output logic [16:0]  return_peak,
  output logic [16:0]  return_floor,
  output logic [7:0]   return_cir_frame,
  output logic         return_cir_valid
);

  localparam int          CONFIG_BITS  = 323;
  localparam int          SUMMARY_BITS = 20;
  localparam int          RECORD_BITS  = 99;
  localparam logic [2:0]  RESULT_RECORD = 3'd1;

  // ==========================================================================
  // Synchronizers from hclk
  // ==========================================================================
  logic host_running;
  logic copy_request_sync;
  logic cir_request_sync;
  logic return_acknowledge_sync;

  // Left without reset so that the hclk reset stays visible through a
  // sample reset.
  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_host_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (host_running)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_host_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_hold_level),
    .q     (host_hold)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_copy_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_request),
    .q     (copy_request_sync)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cir_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cir_request),
    .q     (cir_request_sync)
  );

  sfd_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_return_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (return_acknowledge),
    .q     (return_acknowledge_sync)
  );

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  logic                   copy_capture;
  logic                   staged_valid;
  logic                   apply;
  logic [CONFIG_BITS-1:0] copy_bundle;
  logic [CONFIG_BITS-1:0] staged_bundle;
  logic [CONFIG_BITS-1:0] active_bundle;
  logic [CONFIG_BITS-1:0] active_reset;
  logic [253:0]           cfg_code;

  assign copy_bundle = {copy_code,
                        copy_code_index,
                        copy_seed_ratio,
                        copy_det_pre,
                        copy_det_post,
                        copy_class_thr,
                        copy_fp_window,
                        copy_noise_gain,
                        copy_peak_frac,
                        copy_frame_limit};

  // Register reset values, with all chips of the code at zero
  assign active_reset = {254'd0,
                         5'd9,
                         8'd8,
                         7'd32,
                         4'd6,
                         4'd8,
                         9'd64,
                         8'd32,
                         8'd64,
                         16'h4000};

  assign copy_capture = copy_request_sync & ~copy_acknowledge & host_running;
  assign apply        = staged_valid & ~frame_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_acknowledge <= 1'b0;
    end else if (copy_capture) begin
      copy_acknowledge <= 1'b1;
    end else if (!copy_request_sync) begin
      copy_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_capture) begin
      staged_bundle <= copy_bundle;
    end
  end

  // A copy staged before an hclk reset is dropped, so the wait ends only
  // with the copy of the reset values that follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (!host_running) begin
      staged_valid <= 1'b0;
    end else if (copy_capture) begin
      staged_valid <= 1'b1;
    end else if (apply) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bundle <= active_reset;
    end else if (apply) begin
      active_bundle <= staged_bundle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wait <= 1'b1;
    end else if (!host_running) begin
      cfg_wait <= 1'b1;
    end else if (apply) begin
      cfg_wait <= 1'b0;
    end
  end

  // The core's frame_active holds its start decision, so a registered copy
  // goes to the hclk synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active_level <= 1'b0;
    end else begin
      frame_active_level <= frame_active;
    end
  end

  // The correlator registers its chip decode from the code of the coming edge.
  // A block entering S1 at an edge that applies a copy is then correlated
  // with the code that frame control compares and decides with in its cycle.
  assign cfg_code_next = apply ? staged_bundle[CONFIG_BITS-1 -: 254] : cfg_code;

  assign {cfg_code,
          cfg_code_index,
          cfg_seed_ratio,
          cfg_det_pre,
          cfg_det_post,
          cfg_class_thr,
          cfg_fp_window,
          cfg_noise_gain,
          cfg_peak_frac,
          cfg_frame_limit} = active_bundle;

  // ==========================================================================
  // CIR read
  // ==========================================================================
  logic cir_capture;
  logic cir_outstanding;
  logic cir_stale;
  logic cir_answer;

  // One core read at a time. A read whose request fell before the core
  // answered is stale and its data is dropped, because the hclk side may
  // already be asking for another tap.
  assign cir_capture = cir_request_sync & ~cir_acknowledge & ~cir_outstanding;
  assign cir_answer  = host_rd_done & cir_outstanding & ~cir_stale & cir_request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rd_req <= 1'b0;
    end else begin
      host_rd_req <= cir_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (cir_capture) begin
      host_rd_tap <= cir_read_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cir_outstanding <= 1'b0;
    end else if (cir_capture) begin
      cir_outstanding <= 1'b1;
    end else if (host_rd_done) begin
      cir_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cir_stale <= 1'b0;
    end else if (host_rd_done) begin
      cir_stale <= 1'b0;
    end else if (cir_outstanding && !cir_request_sync) begin
      cir_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cir_acknowledge <= 1'b0;
    end else if (cir_answer) begin
      cir_acknowledge <= 1'b1;
    end else if (!cir_request_sync) begin
      cir_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cir_answer) begin
      cir_read_data <= host_rd_data;
    end
  end

  // ==========================================================================
  // Status return
  // ==========================================================================
  // A status that arrives while a return is in flight waits in the pending
  // bundle. A later one replaces it, but its sticky flags are kept and the
  // results of its record are kept unless the later frame has a record too.
  logic                    return_idle;
  logic                    status_record;
  logic                    pending_valid;
  logic [SUMMARY_BITS-1:0] pending_summary;
  logic [2:0]              pending_flags;
  logic                    pending_record;
  logic [RECORD_BITS-1:0]  pending_results;
  logic [SUMMARY_BITS-1:0] merged_summary;
  logic [2:0]              merged_flags;
  logic                    merged_record;
  logic [RECORD_BITS-1:0]  merged_results;
  logic [SUMMARY_BITS-1:0] send_summary;
  logic [2:0]              send_flags;
  logic                    send_record;
  logic [RECORD_BITS-1:0]  send_results;

  assign return_idle   = ~return_request & ~return_acknowledge_sync;
  assign status_record = status_result == RESULT_RECORD;

  assign merged_summary = {status_result, status_frame, status_cir_frame, status_cir_valid};
  assign merged_flags   = {status_overrun, status_start_during_frame, status_gap}
                        | (pending_flags & {3{pending_valid}});
  assign merged_record  = status_record | (pending_record & pending_valid);
  assign merged_results = status_record ? {status_ts,
                                           status_fp_tap,
                                           status_peak_tap,
                                           status_n_acc,
                                           status_peak,
                                           status_floor}
                                        : pending_results;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      return_request <= 1'b0;
    end else if (return_idle && (status_valid || pending_valid)) begin
      pending_valid  <= 1'b0;
      return_request <= 1'b1;
    end else begin
      if (status_valid) begin
        pending_valid <= 1'b1;
      end
      if (return_request && return_acknowledge_sync) begin
        return_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid) begin
      pending_summary <= merged_summary;
      pending_flags   <= merged_flags;
      pending_record  <= merged_record;
      pending_results <= merged_results;
    end
  end

  always_ff @(posedge clk) begin
    if (return_idle && status_valid) begin
      send_summary <= merged_summary;
      send_flags   <= merged_flags;
      send_record  <= merged_record;
      send_results <= merged_results;
    end else if (return_idle && pending_valid) begin
      send_summary <= pending_summary;
      send_flags   <= pending_flags;
      send_record  <= pending_record;
      send_results <= pending_results;
    end
  end

  assign {return_result, return_frame, return_cir_frame, return_cir_valid} = send_summary;
  assign {return_overrun, return_start_during_frame, return_gap}           = send_flags;
  assign return_record                                                     = send_record;
  assign {return_ts,
          return_fp_tap,
          return_peak_tap,
          return_n_acc,
          return_peak,
          return_floor} = send_results;

endmodule
