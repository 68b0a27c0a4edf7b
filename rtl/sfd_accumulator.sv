// ============================================================================
// sfd_accumulator.sv : CIR banks, read-add-write and tap reads
// ============================================================================

module sfd_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // Frame state
  input  logic         frame_active,
  input  logic         frame_running,
  input  logic         accumulating,
  input  logic         working_page,
  input  logic         sfd_hit,

  // Block at S4
  input  logic         block_valid_s4,
  input  logic [6:0]   block_row_s4,
  input  logic [1:0]   block_phase_s4,

  // Block at S5 and delayed lanes at S6
  input  logic         block_valid_s5,
  input  logic [5:0]   write_lanes_s5,
  input  logic [5:0]   add_lanes_s5,
  input  logic         first_write_s5,
  input  logic [95:0]  y_lanes,
  input  logic [95:0]  y_delayed,

  // Detector operands at S7, bank order
  output logic [191:0] h_positions,
  output logic [95:0]  y_positions,
  output logic [1:0]   rotation_s7,

  // Search row reads
  input  logic         fp_rd_en,
  input  logic [6:0]   fp_rd_row,
  output logic         fp_rd_valid,
  output logic [6:0]   fp_rd_row_out,
  output logic [191:0] fp_rd_taps,

  // Host tap reads
  input  logic         host_rd_req,
  input  logic [8:0]   host_rd_tap,
  output logic         host_rd_done,
  output logic [31:0]  host_rd_data
);

  localparam logic [6:0] LAST_ROW = 7'd84;

  // ==========================================================================
  // Clock gate for the lane pipeline
  // ==========================================================================

  logic test_enable;
  logic host_pending;
  logic clk_lanes;

  assign test_enable = scan_en | test_mode;

  sfd_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (frame_active | host_pending),
    .test_enable (test_enable),
    .gclk        (clk_lanes)
  );

  // ==========================================================================
  // Bank map of the S4 block
  // ==========================================================================

  // Position p is bank p. Lane j goes to position (j + 2*rotation) mod 6.
  // Positions that carry taps 504 to 507 leave their bank idle and use the
  // tap flip-flops instead: tap 504 + p - 2 in a block that crosses into the
  // next slot, tap 504 + p in the row 83 block of phase 1 or 2.
  logic       block_split;
  logic       block_tail;
  logic [1:0] block_rotation;
  logic [5:0] block_flop;
  logic [6:0] block_bank_row [6];

  assign block_split    = (block_phase_s4 != 2'd2) && (block_row_s4 == LAST_ROW);
  assign block_tail     = (block_phase_s4 != 2'd0) && (block_row_s4 == LAST_ROW - 7'd1);
  assign block_rotation = block_split ? block_phase_s4 + 2'd1 : block_phase_s4;

  for (genvar p = 0; p < 6; p++) begin : g_map
    assign block_flop[p]     = block_split ? ((block_phase_s4 == 2'd0) ? (p >= 2) : (p >= 4))
                                           : (block_tail && (p < 2 * block_phase_s4));
    assign block_bank_row[p] = block_split ? 7'd0
                             : ((p >= 2 * block_phase_s4) ? block_row_s4 : block_row_s4 + 7'd1);
  end

  // ==========================================================================
  // Host tap to bank and row
  // ==========================================================================

  // A read that waits at a frame end issues in the first idle cycle, also
  // when a start is decided in it, because the new frame's first block
  // reaches the address registers two cycles later. The tap is divided in
  // its request cycle, so a read that arrives in a frame's last cycle is
  // ready by then.
  logic [6:0] host_quotient;
  logic [2:0] host_remainder;
  logic       host_issue;
  logic       host_flop;
  logic [2:0] host_stage;

  assign host_issue = host_pending && !frame_running && (host_stage == 3'd0);
  assign host_flop  = (host_quotient == LAST_ROW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_stage   <= 3'd0;
      host_rd_done <= 1'b0;
    end else begin
      host_rd_done <= host_stage[2];
      host_stage   <= {host_stage[1:0], host_issue};
      if (host_rd_req) begin
        host_pending <= 1'b1;
      end else if (host_stage[2]) begin
        host_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_rd_req) begin
      host_quotient  <= 7'(host_rd_tap / 9'd6);
      host_remainder <= 3'(host_rd_tap % 9'd6);
    end
  end

  // ==========================================================================
  // Port 1 address registers
  // ==========================================================================

  // Banks 2k and 2k+1 always take the same row (block_bank_row compares p
  // with twice the phase, which gives the same answer for both), so each
  // pair shares one address register. Synthesis would merge the equal
  // registers anyway; declaring the pair keeps the RTL and the netlist alike.
  logic [7:0] read_address [3];
  logic [5:0] read_enable;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (block_valid_s4) begin
        read_address[k] <= {working_page, block_bank_row[2*k]};
      end else if (fp_rd_en) begin
        read_address[k] <= {working_page, fp_rd_row};
      end else begin
        read_address[k] <= {~working_page, host_quotient};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 6'd0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        if (block_valid_s4) begin
          read_enable[p] <= !block_flop[p];
        end else if (fp_rd_en) begin
          read_enable[p] <= (fp_rd_row != LAST_ROW);
        end else begin
          read_enable[p] <= host_issue && !host_flop && (host_remainder == 3'(p));
        end
      end
    end
  end

  // ==========================================================================
  // Block controls S5 to S7
  // ==========================================================================

  logic [1:0] rotation_s5;
  logic [5:0] flop_s5;
  logic       tail_s5;
  logic [1:0] rotation_s6;
  logic [5:0] flop_s6;
  logic       tail_s6;
  logic       valid_s6;
  logic [5:0] write_s6;
  logic [5:0] add_s6;
  logic       first_s6;
  logic [5:0] flop_s7;
  logic       tail_s7;
  logic       valid_s7;
  logic [5:0] write_s7;
  logic       first_s7;
  logic [5:0] write_positions;
  logic [5:0] add_positions;

  always_ff @(posedge clk) begin
    rotation_s5 <= block_rotation;
    flop_s5     <= block_valid_s4 ? block_flop : 6'd0;
    tail_s5     <= block_tail;
  end

  sfd_lane_rotate #(
    .WIDTH (1)
  ) u_rotate_write (
    .rotation  (rotation_s5),
    .lanes     (write_lanes_s5),
    .positions (write_positions)
  );

  sfd_lane_rotate #(
    .WIDTH (1)
  ) u_rotate_add (
    .rotation  (rotation_s5),
    .lanes     (add_lanes_s5),
    .positions (add_positions)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
    end else begin
      valid_s6 <= block_valid_s5 && accumulating;
      valid_s7 <= valid_s6 && accumulating;
    end
  end

  always_ff @(posedge clk) begin
    rotation_s6 <= rotation_s5;
    flop_s6     <= flop_s5;
    tail_s6     <= tail_s5;
    write_s6    <= write_positions;
    add_s6      <= add_positions;
    first_s6    <= first_write_s5;
    rotation_s7 <= rotation_s6;
    flop_s7     <= flop_s6;
    tail_s7     <= tail_s6;
    write_s7    <= write_s6;
    first_s7    <= first_s6;
  end

  // ==========================================================================
  // Lane data S6 and S7
  // ==========================================================================

  logic [95:0] y_rotated;
  logic [95:0] y_s6;
  logic [95:0] delayed_rotated;
  logic [95:0] addend_s7;
  logic [7:0]  write_address_s6 [3];
  logic [7:0]  write_address_s7 [3];

  sfd_lane_rotate #(
    .WIDTH (16)
  ) u_rotate_live (
    .rotation  (rotation_s5),
    .lanes     (y_lanes),
    .positions (y_rotated)
  );

  sfd_lane_rotate #(
    .WIDTH (16)
  ) u_rotate_delayed (
    .rotation  (rotation_s6),
    .lanes     (y_delayed),
    .positions (delayed_rotated)
  );

  // Delayed samples of positions that do not add are cleared here, a cycle
  // ahead of the write-back sum.
  always_ff @(posedge clk_lanes) begin
    y_s6        <= y_rotated;
    y_positions <= y_s6;
    for (int p = 0; p < 6; p++) begin
      addend_s7[16*p +: 16] <= add_s6[p] ? delayed_rotated[16*p +: 16] : 16'd0;
    end
    for (int k = 0; k < 3; k++) begin
      write_address_s6[k] <= read_address[k];
      write_address_s7[k] <= write_address_s6[k];
    end
  end

  // ==========================================================================
  // CIR banks
  // ==========================================================================

  logic [31:0] bank_read  [6];
  logic [31:0] bank_pins  [6];
  logic [31:0] tap_sum    [6];
  logic [31:0] tap_sum_s8 [6];
  logic [5:0]  bank_write;
  logic [5:0]  bank_write_s8;
  logic [7:0]  write_address_s8 [3];
  logic        commit;

  // Writes end with the strobe decision; the blocks still in flight then
  // belong to a class 0 region and would not change the CIR.
  assign commit = valid_s7 && accumulating && !sfd_hit;

  sfd_sram_256x32 u_cir0 (
    .clk           (clk),
    .write_enable  (bank_write_s8[0]),
    .write_address (write_address_s8[0]),
    .write_data    (tap_sum_s8[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (bank_read[0])
  );

  sfd_sram_256x32 u_cir1 (
    .clk           (clk),
    .write_enable  (bank_write_s8[1]),
    .write_address (write_address_s8[0]),
    .write_data    (tap_sum_s8[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[0]),
    .read_data     (bank_read[1])
  );

  sfd_sram_256x32 u_cir2 (
    .clk           (clk),
    .write_enable  (bank_write_s8[2]),
    .write_address (write_address_s8[1]),
    .write_data    (tap_sum_s8[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[1]),
    .read_data     (bank_read[2])
  );

  sfd_sram_256x32 u_cir3 (
    .clk           (clk),
    .write_enable  (bank_write_s8[3]),
    .write_address (write_address_s8[1]),
    .write_data    (tap_sum_s8[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[1]),
    .read_data     (bank_read[3])
  );

  sfd_sram_256x32 u_cir4 (
    .clk           (clk),
    .write_enable  (bank_write_s8[4]),
    .write_address (write_address_s8[2]),
    .write_data    (tap_sum_s8[4]),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[2]),
    .read_data     (bank_read[4])
  );

  sfd_sram_256x32 u_cir5 (
    .clk           (clk),
    .write_enable  (bank_write_s8[5]),
    .write_address (write_address_s8[2]),
    .write_data    (tap_sum_s8[5]),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[2]),
    .read_data     (bank_read[5])
  );

  // ==========================================================================
  // Tap flip-flops 504 to 507, two pages
  // ==========================================================================

  logic [31:0] page_tap [2][4];
  logic [31:0] work_tap [4];
  logic [31:0] host_tap [4];
  logic [31:0] flop_data [4];
  logic [3:0]  flop_write;
  logic [3:0]  flop_write_s8;
  logic        tail_s8;
  logic        page_s8;

  for (genvar f = 0; f < 4; f++) begin : g_flop
    logic source_tail;
    logic source_head;

    // Tap 504 + f comes from position f at a slot end, position f + 2 after
    // a slot crossing
    assign source_tail   = tail_s7 && flop_s7[f] && write_s7[f];
    assign source_head   = !tail_s7 && flop_s7[f+2] && write_s7[f+2];
    assign flop_write[f] = commit && (source_tail || source_head);
    assign flop_data[f]  = tail_s8 ? tap_sum_s8[f] : tap_sum_s8[f+2];
    assign work_tap[f]   = working_page ? page_tap[1][f] : page_tap[0][f];
    assign host_tap[f]   = working_page ? page_tap[0][f] : page_tap[1][f];

    for (genvar g = 0; g < 2; g++) begin : g_page
      logic        clk_tap;
      logic [31:0] tap_value;

      sfd_clock_gate u_gate_tap (
        .clk         (clk),
        .enable      (flop_write_s8[f] && (page_s8 == 1'(g))),
        .test_enable (test_enable),
        .gclk        (clk_tap)
      );

      always_ff @(posedge clk_tap) begin
        tap_value <= flop_data[f];
      end

      assign page_tap[g][f] = tap_value;
    end
  end

  // ==========================================================================
  // CIR read registers S7
  // ==========================================================================

  logic [31:0] position_flop [6];
  logic [31:0] flop_s6_data  [6];

  assign position_flop[0] = work_tap[0];
  assign position_flop[1] = work_tap[1];
  assign position_flop[2] = tail_s5 ? work_tap[2] : work_tap[0];
  assign position_flop[3] = tail_s5 ? work_tap[3] : work_tap[1];
  assign position_flop[4] = work_tap[2];
  assign position_flop[5] = work_tap[3];

  // Tap flip-flops are read a cycle ahead of the banks, before the three
  // blocks in flight have written back (the write lands at S9). Those blocks
  // never hold the taps read here: a tap is read again at least 84 cycles
  // after its read and 81 after its write lands.
  always_ff @(posedge clk_lanes) begin
    for (int p = 0; p < 6; p++) begin
      flop_s6_data[p] <= position_flop[p];
    end
  end

  // Read data leaves the macros after the falling edge. Flip-flop taps are
  // merged here by one 2:1 mux with a registered select, so that h reaches
  // the products and the adders straight from these registers.
  always_ff @(posedge clk_lanes) begin
    for (int p = 0; p < 6; p++) begin
      bank_pins[p] <= flop_s6[p] ? flop_s6_data[p] : bank_read[p];
    end
  end

  // ==========================================================================
  // Read, add and write back
  // ==========================================================================

  for (genvar p = 0; p < 6; p++) begin : g_lane
    logic [31:0] h;
    logic [15:0] added [2];

    assign h = bank_pins[p];
    assign h_positions[32*p +: 32] = h;

    // The sum saturates only when the top nine bits of the tap sit at an end
    // of the range and the low seven bits carry the wrong way. That test is
    // known before the full sum, so the sum passes a single select.
    for (genvar r = 0; r < 2; r++) begin : g_rail
      logic signed [15:0] cir;
      logic signed [7:0]  addend;
      logic [15:0]        total;
      logic               low_carry;
      logic               over_top;
      logic               under_bottom;

      assign cir          = h[16*r +: 16];
      assign addend       = addend_s7[16*p+8*r +: 8];
      assign total        = cir + 16'(addend);
      assign low_carry    = (8'(cir[6:0]) + 8'(addend[6:0])) > 8'd127;
      assign over_top     = !addend[7] && (cir[15:7] == 9'h0FF) && low_carry;
      assign under_bottom = addend[7] && (cir[15:7] == 9'h100) && !low_carry;
      assign added[r]     = first_s7 ? 16'(addend)
                          : ((over_top || under_bottom) ? {addend[7], {15{~addend[7]}}} : total);
    end

    assign tap_sum[p]    = {added[1], added[0]};
    assign bank_write[p] = commit && write_s7[p] && !flop_s7[p];
  end

  // Write-back register S8
  // The sum is registered before it goes back to the banks and the tap
  // flip-flops. In one cycle the read data had to run from the read pins on
  // the north edge of a macro through the adders to the write pins on its
  // south edge. A tap is read again only a symbol later, so the later write
  // hides nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_s8 <= 6'd0;
      flop_write_s8 <= 4'd0;
    end else begin
      bank_write_s8 <= bank_write;
      flop_write_s8 <= flop_write;
    end
  end

  // A block commits only while frame_active holds the lane clock on, so the
  // write-back data can take clk_lanes. The write enables above keep clk and
  // their reset.
  always_ff @(posedge clk_lanes) begin
    tail_s8 <= tail_s7;
    page_s8 <= working_page;
    for (int p = 0; p < 6; p++) begin
      tap_sum_s8[p] <= tap_sum[p];
    end
    for (int k = 0; k < 3; k++) begin
      write_address_s8[k] <= write_address_s7[k];
    end
  end

  // ==========================================================================
  // Search row read
  // ==========================================================================

  logic [1:0] search_stage;
  logic [6:0] search_row [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_stage <= 2'd0;
      fp_rd_valid  <= 1'b0;
    end else begin
      search_stage <= {search_stage[0], fp_rd_en && !block_valid_s4};
      fp_rd_valid  <= search_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    search_row[0] <= fp_rd_row;
    search_row[1] <= search_row[0];
    fp_rd_row_out <= search_row[1];
  end

  // Row 84 holds taps 504 to 507 in lanes 0 to 3. The row compare is made a
  // cycle early into one select register per lane, each kept by synthesis so
  // that it can be placed at its bank instead of fanning out across the die.
  for (genvar p = 0; p < 6; p++) begin : g_search_lane
    logic        last_row;
    logic [31:0] flop_tap;

    (* keep *)
    always_ff @(posedge clk) begin
      last_row <= (search_row[1] == LAST_ROW);
    end

    if (p < 4) begin : g_tap
      assign flop_tap = work_tap[p];
    end else begin : g_empty
      assign flop_tap = 32'd0;
    end

    assign fp_rd_taps[32*p +: 32] = last_row ? flop_tap : bank_pins[p];
  end

  // ==========================================================================
  // Host read data
  // ==========================================================================

  logic [31:0] host_bank_data;

  always_comb begin
    case (host_remainder)
      3'd0:    host_bank_data = host_flop ? host_tap[0] : bank_pins[0];
      3'd1:    host_bank_data = host_flop ? host_tap[1] : bank_pins[1];
      3'd2:    host_bank_data = host_flop ? host_tap[2] : bank_pins[2];
      3'd3:    host_bank_data = host_flop ? host_tap[3] : bank_pins[3];
      3'd4:    host_bank_data = bank_pins[4];
      default: host_bank_data = bank_pins[5];
    endcase
  end

  always_ff @(posedge clk) begin
    if (host_stage[2]) begin
      host_rd_data <= host_bank_data;
    end
  end

endmodule
