// ============================================================================
// sfd_ahb_slave.sv : AHB-Lite slave with wait and error responses
// ============================================================================
module sfd_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Register file
  output logic        write_enable,
  output logic [10:0] write_address,
  output logic [31:0] write_data,
  output logic [10:0] read_address,
  input  logic [31:0] read_data,
  output logic        config_write_busy,
  input  logic        config_copy_busy,

  // CIR read
  output logic        cir_read_wait,
  output logic [8:0]  cir_read_tap,
  input  logic        cir_read_done,
  input  logic [31:0] cir_read_data,
  input  logic        sample_in_reset
);

  logic        accept;
  logic        address_config;
  logic        address_cir;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_config;
  logic        phase_cir;
  logic [10:0] phase_address;

  // Address decode
  assign accept         = hsel & hready & htrans[1];
  assign address_config = (haddr[12:6] == 7'd0) & (haddr[5:2] >= 4'd3);
  assign address_cir    = haddr[12] & ~haddr[11] & (haddr[10:2] <= 9'd507);

  // Data phase state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid  <= 1'b0;
      phase_write  <= 1'b0;
      phase_config <= 1'b0;
      phase_cir    <= 1'b0;
    end else if (accept) begin
      phase_valid  <= 1'b1;
      phase_write  <= hwrite;
      phase_config <= hwrite & address_config;
      phase_cir    <= ~hwrite & address_cir;
    end else if (hreadyout) begin
      phase_valid  <= 1'b0;
      phase_write  <= 1'b0;
      phase_config <= 1'b0;
      phase_cir    <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_address <= haddr[12:2];
    end
  end

  // Response
  // The read data is registered in the address phase from the next-state
  // values of the registers, so a read right behind a write sees the write.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else if (accept) begin
      hrdata <= '0;
      if (!hwrite && address_cir) begin
        hreadyout <= 1'b0;
        hresp     <= sample_in_reset;
      end else if (hwrite && address_config && config_copy_busy) begin
        hreadyout <= 1'b0;
        hresp     <= 1'b0;
      end else begin
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
        if (!hwrite) begin
          hrdata <= read_data;
        end
      end
    end else if (phase_valid && !hreadyout) begin
      if (hresp) begin
        hreadyout <= 1'b1;
      end else if (phase_cir) begin
        if (cir_read_done) begin
          hreadyout <= 1'b1;
          hrdata    <= cir_read_data;
        end else if (sample_in_reset) begin
          hresp <= 1'b1;
        end
      end else if (!config_copy_busy) begin
        hreadyout <= 1'b1;
      end
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end
  end

  // Register file port
  assign write_enable      = phase_valid & phase_write & hreadyout;
  assign write_address     = phase_address;
  assign write_data        = hwdata;
  assign read_address      = haddr[12:2];
  assign config_write_busy = (accept & hwrite & address_config) | phase_config;

  // CIR read request
  assign cir_read_wait = phase_cir & ~hreadyout & ~hresp;
  assign cir_read_tap  = phase_address[8:0];

endmodule
