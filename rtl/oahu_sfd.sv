// ============================================================================
// oahu_sfd.sv : HRP UWB start-of-frame and timestamp block
// ============================================================================

module oahu_sfd #(
  parameter int SAMPLE_BITS = 1
) (
  // Sample domain
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [47:0] fe_sample,
  input  logic        fe_valid,
  input  logic        fe_start,
  input  logic [4:0]  fe_code_index,
  input  logic [39:0] tb_time,
  output logic        sfd_strobe,
  output logic        ts_valid,
  input  logic        ts_ready,
  output logic [63:0] ts_record,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int B = SAMPLE_BITS;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;
  // ==========================================================================
  // Nets
  // ==========================================================================
  logic           in_valid;
  logic           in_start;
  logic [4:0]     in_code_index;
  logic [39:0]    in_time;
  logic [6*B-1:0] lvl_i;
  logic [6*B-1:0] lvl_q;
  logic [95:0]    y_lanes;
  logic           y_valid;
  logic [95:0]    y_delayed;
  logic [253:0]   cfg_code_next;
  logic [4:0]     cfg_code_index;
  logic [7:0]     cfg_seed_ratio;
  logic [6:0]     cfg_det_pre;
  logic [3:0]     cfg_det_post;
  logic [3:0]     cfg_class_thr;
  logic [8:0]     cfg_fp_window;
  logic [7:0]     cfg_noise_gain;
  logic [7:0]     cfg_peak_frac;
  logic [15:0]    cfg_frame_limit;
  logic           cfg_wait;
  logic           host_hold;
  logic           frame_active;
  logic           frame_running;
  logic           frame_active_level;
  logic           accumulating;
  logic           frame_begin;
  logic           working_page;
  logic           valid_s4;
  logic           block_valid_s4;
  logic [6:0]     block_row_s4;
  logic [1:0]     block_phase_s4;
  logic           block_valid_s5;
  logic [5:0]     window_lanes_s5;
  logic           window_close_s5;
  logic [5:0]     seed_old_lanes_s5;
  logic [5:0]     seed_new_lanes_s5;
  logic           seed_close_s5;
  logic [1:0]     seed_index_s5;
  logic [5:0]     write_lanes_s5;
  logic [5:0]     add_lanes_s5;
  logic           first_write_s5;
  logic [191:0]   h_positions;
  logic [95:0]    y_positions;
  logic [1:0]     rotation_s7;
  logic           seed_done;
  logic [1:0]     seed_index;
  logic           seed_pass;
  logic [8:0]     seed_peak_position;
  logic           symbol_done;
  logic [1:0]     symbol_class;
  logic [22:0]    symbol_peak_position;
  logic           sfd_hit;
  logic           fp_start;
  logic [22:0]    fp_anchor;
  logic [39:0]    fp_tb_start;
  logic           fp_rd_en;
  logic [6:0]     fp_rd_row;
  logic           fp_rd_valid;
  logic [6:0]     fp_rd_row_out;
  logic [191:0]   fp_rd_taps;
  logic           fp_done;
  logic [39:0]    fp_ts;
  logic [8:0]     fp_tap;
  logic [8:0]     fp_peak_tap;
  logic [16:0]    fp_peak;
  logic [16:0]    fp_floor;
  logic           host_rd_req;
  logic [8:0]     host_rd_tap;
  logic           host_rd_done;
  logic [31:0]    host_rd_data;
  logic           status_valid;
  logic [2:0]     status_result;
  logic [7:0]     status_frame;
  logic           status_overrun;
  logic           status_start_during_frame;
  logic           status_gap;
  logic [39:0]    status_ts;
  logic [8:0]     status_fp_tap;
  logic [8:0]     status_peak_tap;
  logic [6:0]     status_n_acc;
  logic [16:0]    status_peak;
  logic [16:0]    status_floor;
  logic [7:0]     status_cir_frame;
  logic           status_cir_valid;
  logic           copy_request;
  logic           copy_acknowledge;
  logic [253:0]   copy_code;
  logic [4:0]     copy_code_index;
  logic [7:0]     copy_seed_ratio;
  logic [6:0]     copy_det_pre;
  logic [3:0]     copy_det_post;
  logic [3:0]     copy_class_thr;
  logic [8:0]     copy_fp_window;
  logic [7:0]     copy_noise_gain;
  logic [7:0]     copy_peak_frac;
  logic [15:0]    copy_frame_limit;
  logic           host_hold_level;
  logic           cir_request;
  logic           cir_acknowledge;
  logic [8:0]     cir_read_tap;
  logic [31:0]    cir_read_data;
  logic           return_acknowledge;
  logic           return_request;
  logic [2:0]     return_result;
  logic [7:0]     return_frame;
  logic           return_overrun;
  logic           return_start_during_frame;
  logic           return_gap;
  logic           return_record;
  logic [39:0]    return_ts;
  logic [8:0]     return_fp_tap;
  logic [8:0]     return_peak_tap;
  logic [6:0]     return_n_acc;
  logic [16:0]    return_peak;
  logic [16:0]    return_floor;
  logic [7:0]     return_cir_frame;
  logic           return_cir_valid;
  logic           reg_write_enable;
  logic [10:0]    reg_write_address;
  logic [31:0]    reg_write_data;
  logic [10:0]    reg_read_address;
  logic [31:0]    reg_read_data;
  logic           config_write_busy;
  logic           config_copy_busy;
  logic           cir_read_wait;
  logic           cir_read_done;
  logic           sample_in_reset;
  logic           rst_sample_registered_n;
  logic           hresetn_registered;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // Each reset pin is registered once in its own domain, without reset. The
  // pin itself arrives late in shift mode and could not meet the crossing
  // bound, so only that register feeds the other domain's synchronizer. A
  // reset pulse keeps its length in cycles of its own clock.
  //
  // rst_sample_n comes with a 4.2 ns input budget, too little to reach every
  // sample-domain register across the block. Only the S1 pin registers of
  // u_input take the pin; every other sample-domain register takes the
  // registered copy, which is placed beside them at the notch and has a whole
  // cycle to spread. The copy releases one cycle after the pin, in step with
  // the S1 registers' data, so a sample presented in the release cycle is
  // taken. The outputs take their reset values from the second rising edge
  // with the pin low (specification, section on resets).
  always_ff @(posedge clk_sample) begin
    rst_sample_registered_n <= rst_sample_n;
  end

  always_ff @(posedge hclk) begin
    hresetn_registered <= hresetn;
  end

  // ==========================================================================
  // Sample path
  // ==========================================================================
  sfd_input #(
    .SAMPLE_BITS (B)
  ) u_input (
    .clk           (clk_sample),
    .rst_pin_n     (rst_sample_n),
    .fe_sample     (fe_sample),
    .fe_valid      (fe_valid),
    .fe_start      (fe_start),
    .fe_code_index (fe_code_index),
    .tb_time       (tb_time),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_code_index (in_code_index),
    .in_time       (in_time),
    .lvl_i         (lvl_i),
    .lvl_q         (lvl_q)
  );

  sfd_correlator #(
    .SAMPLE_BITS (B)
  ) u_correlator (
    .clk       (clk_sample),
    .rst_n     (rst_sample_registered_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .code      (cfg_code_next),
    .lvl_i     (lvl_i),
    .lvl_q     (lvl_q),
    .lvl_valid (in_valid),
    .y_lanes   (y_lanes),
    .y_valid   (y_valid)
  );

  sfd_delay_buffer u_delay (
    .clk        (clk_sample),
    .rst_n      (rst_sample_registered_n),
    .y_lanes    (y_lanes),
    .y_valid    (y_valid),
    .read_valid (valid_s4),
    .y_delayed  (y_delayed)
  );

  // ==========================================================================
  // CIR, detector and frame control
  // ==========================================================================
  sfd_accumulator u_accumulator (
    .clk            (clk_sample),
    .rst_n          (rst_sample_registered_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .frame_active   (frame_active),
    .frame_running  (frame_running),
    .accumulating   (accumulating),
    .working_page   (working_page),
    .sfd_hit        (sfd_hit),
    .block_valid_s4 (block_valid_s4),
    .block_row_s4   (block_row_s4),
    .block_phase_s4 (block_phase_s4),
    .block_valid_s5 (block_valid_s5),
    .write_lanes_s5 (write_lanes_s5),
    .add_lanes_s5   (add_lanes_s5),
    .first_write_s5 (first_write_s5),
    .y_lanes        (y_lanes),
    .y_delayed      (y_delayed),
    .h_positions    (h_positions),
    .y_positions    (y_positions),
    .rotation_s7    (rotation_s7),
    .fp_rd_en       (fp_rd_en),
    .fp_rd_row      (fp_rd_row),
    .fp_rd_valid    (fp_rd_valid),
    .fp_rd_row_out  (fp_rd_row_out),
    .fp_rd_taps     (fp_rd_taps),
    .host_rd_req    (host_rd_req),
    .host_rd_tap    (host_rd_tap),
    .host_rd_done   (host_rd_done),
    .host_rd_data   (host_rd_data)
  );

  sfd_detector u_detector (
    .clk                  (clk_sample),
    .rst_n                (rst_sample_registered_n),
    .frame_begin          (frame_begin),
    .accumulating         (accumulating),
    .cfg_seed_ratio       (cfg_seed_ratio),
    .cfg_class_thr        (cfg_class_thr),
    .block_valid_s5       (block_valid_s5),
    .window_lanes_s5      (window_lanes_s5),
    .window_close_s5      (window_close_s5),
    .seed_old_lanes_s5    (seed_old_lanes_s5),
    .seed_new_lanes_s5    (seed_new_lanes_s5),
    .seed_close_s5        (seed_close_s5),
    .seed_index_s5        (seed_index_s5),
    .y_lanes              (y_lanes),
    .h_positions          (h_positions),
    .y_positions          (y_positions),
    .rotation_s7          (rotation_s7),
    .seed_done            (seed_done),
    .seed_index           (seed_index),
    .seed_pass            (seed_pass),
    .seed_peak_position   (seed_peak_position),
    .symbol_done          (symbol_done),
    .symbol_class         (symbol_class),
    .symbol_peak_position (symbol_peak_position),
    .sfd_hit              (sfd_hit),
    .sfd_strobe           (sfd_strobe)
  );

  sfd_frame_ctrl u_frame_ctrl (
    .clk                       (clk_sample),
    .rst_n                     (rst_sample_registered_n),
    .in_valid                  (in_valid),
    .in_start                  (in_start),
    .in_code_index             (in_code_index),
    .in_time                   (in_time),
    .cfg_code_index            (cfg_code_index),
    .cfg_det_pre               (cfg_det_pre),
    .cfg_det_post              (cfg_det_post),
    .cfg_frame_limit           (cfg_frame_limit),
    .cfg_wait                  (cfg_wait),
    .host_hold                 (host_hold),
    .frame_active              (frame_active),
    .frame_running             (frame_running),
    .accumulating              (accumulating),
    .frame_begin               (frame_begin),
    .working_page              (working_page),
    .valid_s4                  (valid_s4),
    .block_valid_s4            (block_valid_s4),
    .block_row_s4              (block_row_s4),
    .block_phase_s4            (block_phase_s4),
    .block_valid_s5            (block_valid_s5),
    .window_lanes_s5           (window_lanes_s5),
    .window_close_s5           (window_close_s5),
    .seed_old_lanes_s5         (seed_old_lanes_s5),
    .seed_new_lanes_s5         (seed_new_lanes_s5),
    .seed_close_s5             (seed_close_s5),
    .seed_index_s5             (seed_index_s5),
    .write_lanes_s5            (write_lanes_s5),
    .add_lanes_s5              (add_lanes_s5),
    .first_write_s5            (first_write_s5),
    .seed_done                 (seed_done),
    .seed_index                (seed_index),
    .seed_pass                 (seed_pass),
    .seed_peak_position        (seed_peak_position),
    .symbol_done               (symbol_done),
    .symbol_class              (symbol_class),
    .symbol_peak_position      (symbol_peak_position),
    .sfd_hit                   (sfd_hit),
    .fp_start                  (fp_start),
    .fp_anchor                 (fp_anchor),
    .fp_tb_start               (fp_tb_start),
    .fp_done                   (fp_done),
    .fp_ts                     (fp_ts),
    .fp_tap                    (fp_tap),
    .fp_peak_tap               (fp_peak_tap),
    .fp_peak                   (fp_peak),
    .fp_floor                  (fp_floor),
    .ts_valid                  (ts_valid),
    .ts_ready                  (ts_ready),
    .ts_record                 (ts_record),
    .status_valid              (status_valid),
    .status_result             (status_result),
    .status_frame              (status_frame),
    .status_overrun            (status_overrun),
    .status_start_during_frame (status_start_during_frame),
    .status_gap                (status_gap),
    .status_ts                 (status_ts),
    .status_fp_tap             (status_fp_tap),
    .status_peak_tap           (status_peak_tap),
    .status_n_acc              (status_n_acc),
    .status_peak               (status_peak),
    .status_floor              (status_floor),
    .status_cir_frame          (status_cir_frame),
    .status_cir_valid          (status_cir_valid)
  );

  sfd_first_path u_first_path (
    .clk           (clk_sample),
    .rst_n         (rst_sample_registered_n),
    .fp_start      (fp_start),
    .fp_window     (cfg_fp_window),
    .fp_noise_gain (cfg_noise_gain),
    .fp_peak_frac  (cfg_peak_frac),
    .fp_anchor     (fp_anchor),
    .fp_tb_start   (fp_tb_start),
    .fp_rd_en      (fp_rd_en),
    .fp_rd_row     (fp_rd_row),
    .fp_rd_valid   (fp_rd_valid),
    .fp_rd_row_out (fp_rd_row_out),
    .fp_rd_taps    (fp_rd_taps),
    .fp_done       (fp_done),
    .fp_ts         (fp_ts),
    .fp_tap        (fp_tap),
    .fp_peak_tap   (fp_peak_tap),
    .fp_peak       (fp_peak),
    .fp_floor      (fp_floor)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================
  sfd_ahb_slave u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .write_enable      (reg_write_enable),
    .write_address     (reg_write_address),
    .write_data        (reg_write_data),
    .read_address      (reg_read_address),
    .read_data         (reg_read_data),
    .config_write_busy (config_write_busy),
    .config_copy_busy  (config_copy_busy),
    .cir_read_wait     (cir_read_wait),
    .cir_read_tap      (cir_read_tap),
    .cir_read_done     (cir_read_done),
    .cir_read_data     (cir_read_data),
    .sample_in_reset   (sample_in_reset)
  );

  sfd_regs u_regs (
    .hclk                      (hclk),
    .hresetn                   (hresetn),
    .write_enable              (reg_write_enable),
    .write_address             (reg_write_address),
    .write_data                (reg_write_data),
    .read_address              (reg_read_address),
    .read_data                 (reg_read_data),
    .config_write_busy         (config_write_busy),
    .config_copy_busy          (config_copy_busy),
    .cir_read_wait             (cir_read_wait),
    .cir_read_done             (cir_read_done),
    .sample_in_reset           (sample_in_reset),
    .rst_sample_n              (rst_sample_registered_n),
    .frame_active_level        (frame_active_level),
    .copy_request              (copy_request),
    .copy_acknowledge          (copy_acknowledge),
    .copy_code                 (copy_code),
    .copy_code_index           (copy_code_index),
    .copy_seed_ratio           (copy_seed_ratio),
    .copy_det_pre              (copy_det_pre),
    .copy_det_post             (copy_det_post),
    .copy_class_thr            (copy_class_thr),
    .copy_fp_window            (copy_fp_window),
    .copy_noise_gain           (copy_noise_gain),
    .copy_peak_frac            (copy_peak_frac),
    .copy_frame_limit          (copy_frame_limit),
    .host_hold_level           (host_hold_level),
    .cir_request               (cir_request),
    .cir_acknowledge           (cir_acknowledge),
    .return_acknowledge        (return_acknowledge),
    .return_request            (return_request),
    .return_result             (return_result),
    .return_frame              (return_frame),
    .return_overrun            (return_overrun),
    .return_start_during_frame (return_start_during_frame),
    .return_gap                (return_gap),
    .return_record             (return_record),
    .return_ts                 (return_ts),
    .return_fp_tap             (return_fp_tap),
    .return_peak_tap           (return_peak_tap),
    .return_n_acc              (return_n_acc),
    .return_peak               (return_peak),
    .return_floor              (return_floor),
    .return_cir_frame          (return_cir_frame),
    .return_cir_valid          (return_cir_valid)
  );

  sfd_host_bridge u_bridge (
    .clk                       (clk_sample),
    .rst_n                     (rst_sample_registered_n),
    .hresetn                   (hresetn_registered),
    .copy_request              (copy_request),
    .copy_acknowledge          (copy_acknowledge),
    .copy_code                 (copy_code),
    .copy_code_index           (copy_code_index),
    .copy_seed_ratio           (copy_seed_ratio),
    .copy_det_pre              (copy_det_pre),
    .copy_det_post             (copy_det_post),
    .copy_class_thr            (copy_class_thr),
    .copy_fp_window            (copy_fp_window),
    .copy_noise_gain           (copy_noise_gain),
    .copy_peak_frac            (copy_peak_frac),
    .copy_frame_limit          (copy_frame_limit),
    .host_hold_level           (host_hold_level),
    .cfg_code_next             (cfg_code_next),
    .cfg_code_index            (cfg_code_index),
    .cfg_seed_ratio            (cfg_seed_ratio),
    .cfg_det_pre               (cfg_det_pre),
    .cfg_det_post              (cfg_det_post),
    .cfg_class_thr             (cfg_class_thr),
    .cfg_fp_window             (cfg_fp_window),
    .cfg_noise_gain            (cfg_noise_gain),
    .cfg_peak_frac             (cfg_peak_frac),
    .cfg_frame_limit           (cfg_frame_limit),
    .cfg_wait                  (cfg_wait),
    .host_hold                 (host_hold),
    .frame_active              (frame_active),
    .frame_active_level        (frame_active_level),
    .cir_request               (cir_request),
    .cir_acknowledge           (cir_acknowledge),
    .cir_read_tap              (cir_read_tap),
    .cir_read_data             (cir_read_data),
    .host_rd_req               (host_rd_req),
    .host_rd_tap               (host_rd_tap),
    .host_rd_done              (host_rd_done),
    .host_rd_data              (host_rd_data),
    .status_valid              (status_valid),
    .status_result             (status_result),
    .status_frame              (status_frame),
    .status_overrun            (status_overrun),
    .status_start_during_frame (status_start_during_frame),
    .status_gap                (status_gap),
    .status_ts                 (status_ts),
    .status_fp_tap             (status_fp_tap),
    .status_peak_tap           (status_peak_tap),
    .status_n_acc              (status_n_acc),
    .status_peak               (status_peak),
    .status_floor              (status_floor),
    .status_cir_frame          (status_cir_frame),
    .status_cir_valid          (status_cir_valid),
    .return_request            (return_request),
    .return_result             (return_result),
    .return_frame              (return_frame),
    .return_overrun            (return_overrun),
    .return_start_during_frame (return_start_during_frame),
    .return_gap                (return_gap),
    .return_record             (return_record),
    .return_ts                 (return_ts),
    .return_fp_tap             (return_fp_tap),
    .return_peak_tap           (return_peak_tap),
    .return_n_acc              (return_n_acc),
    .return_peak               (return_peak),
    .return_floor              (return_floor),
    .return_cir_frame          (return_cir_frame),
    .return_cir_valid          (return_cir_valid),
    .return_acknowledge        (return_acknowledge)
  );

endmodule
