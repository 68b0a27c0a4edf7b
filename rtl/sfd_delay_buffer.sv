// ============================================================================
// sfd_delay_buffer.sv : two-symbol delay of the correlator output
// ============================================================================

module sfd_delay_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [95:0] y_lanes,
  input  logic        y_valid,
  input  logic        read_valid,

  output logic [95:0] y_delayed
);

  localparam logic [7:0] LAST_ROW = 8'd170;

  // ==========================================================================
  // Row pointers
  // ==========================================================================

  // Block m of the valid stream is written to row m mod 171 at S5. At S4 the
  // same block reads rows (m+2) and (m+1) mod 171, which hold blocks m-169 and
  // m-170, so lane j of the result is sample 6m+j-1016. Both pointer sets count
  // the same valid stream one stage apart and are reset together.
  logic [7:0] write_row;
  logic [7:0] read_row_near;
  logic [7:0] read_row_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 8'd0;
    end else if (y_valid) begin
      write_row <= (write_row == LAST_ROW) ? 8'd0 : write_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row_far  <= 8'd1;
      read_row_near <= 8'd2;
    end else if (read_valid) begin
      read_row_far  <= read_row_near;
      read_row_near <= (read_row_near == LAST_ROW) ? 8'd0 : read_row_near + 8'd1;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // u_dly0 holds lanes 0 and 1, u_dly1 lanes 2 and 3, u_dly2 lanes 4 and 5
  logic [31:0] read_data [3];

  sfd_sram_256x32 u_dly0 (
    .clk           (clk),
    .write_enable  (y_valid),
    .write_address (write_row),
    .write_data    (y_lanes[31:0]),
    .read_enable   (read_valid),
    .read_address  (read_row_near),
    .read_data     (read_data[0])
  );

  sfd_sram_256x32 u_dly1 (
    .clk           (clk),
    .write_enable  (y_valid),
    .write_address (write_row),
    .write_data    (y_lanes[63:32]),
    .read_enable   (read_valid),
    .read_address  (read_row_near),
    .read_data     (read_data[1])
  );

  sfd_sram_256x32 u_dly2 (
    .clk           (clk),
    .write_enable  (y_valid),
    .write_address (write_row),
    .write_data    (y_lanes[95:64]),
    .read_enable   (read_valid),
    .read_address  (read_row_far),
    .read_data     (read_data[2])
  );

  // ==========================================================================
  // Pin registers and lane realignment
  // ==========================================================================

  // Delayed lanes 0 and 1 come from lanes 4 and 5 of the older block
  always_ff @(posedge clk) begin
    y_delayed <= {read_data[1], read_data[0], read_data[2]};
  end

endmodule
