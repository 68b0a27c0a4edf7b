// ============================================================================
// reset_tb.sv : four-state reset check of the control outputs
// ============================================================================
`timescale 1ns/1ps

module reset_tb;

  localparam real SAMPLE_HALF_NS      = 6.0095;
  localparam real HCLK_HALF_NS        = 10.0;
  localparam int  SAMPLE_RESET_CYCLES = 9;
  localparam int  HCLK_RESET_CYCLES   = 5;
  localparam int  SETTLE_CYCLES       = 4;
  localparam int  WATCH_CYCLES        = 256;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================
  logic        clk_sample   = 1'b0;
  logic        hclk         = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        hresetn      = 1'b0;
  logic        sfd_strobe;
  logic        ts_valid;
  logic [63:0] ts_record;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  always #(SAMPLE_HALF_NS * 1ns) clk_sample = ~clk_sample;
  always #(HCLK_HALF_NS * 1ns)   hclk       = ~hclk;

  oahu_sfd #(.SAMPLE_BITS(1)) dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .fe_sample     (48'd0),
    .fe_valid      (1'b0),
    .fe_start      (1'b0),
    .fe_code_index (5'd0),
    .tb_time       (40'd0),
    .sfd_strobe    (sfd_strobe),
    .ts_valid      (ts_valid),
    .ts_ready      (1'b0),
    .ts_record     (ts_record),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (13'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Minimum reset lengths, released just after an edge of their own clock
  int sample_edges = 0;
  int hclk_edges   = 0;

  always @(posedge clk_sample) begin
    sample_edges <= sample_edges + 1;
    if (sample_edges + 1 == SAMPLE_RESET_CYCLES)
      rst_sample_n <= #1ns 1'b1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hclk_edges + 1 == HCLK_RESET_CYCLES)
      hresetn <= #1ns 1'b1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // sfd_strobe, ts_valid, hreadyout and hresp qualify the rest of the
  // interface and take part in handshakes, so an unknown value on any of them
  // is a protocol failure. With idle inputs each must also hold its reset
  // value. ts_record is qualified by ts_valid and hrdata by the AHB data phase,
  // and scan_out carries chain data only in shift mode; these are reported but
  // not checked. The hclk outputs are checked from the falling edge after the
  // first reset edge, the sample-domain ones one edge later, since the
  // sample domain takes its reset from a registered copy of the pin
  // (RESET_LATENCY in the specification).
  localparam int RESET_LATENCY = 1;
  localparam int CONTROLS      = 4;

  string names    [CONTROLS] = '{"sfd_strobe", "ts_valid", "hreadyout", "hresp"};
  logic  expected [CONTROLS] = '{1'b0, 1'b0, 1'b1, 1'b0};
  int    checked  [CONTROLS];
  int    unknown  [CONTROLS];
  int    wrong    [CONTROLS];

  task automatic watch(int index, logic value);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("error: %s is %b at %0t", names[index], value, $time);
      unknown[index]++;
    end else if (value !== expected[index]) begin
      if (wrong[index] == 0)
        $display("error: %s is %b at %0t", names[index], value, $time);
      wrong[index]++;
    end
  endtask

  always @(negedge clk_sample)
    if (sample_edges >= 1 + RESET_LATENCY) begin
      watch(0, sfd_strobe);
      watch(1, ts_valid);
    end

  always @(negedge hclk)
    if (hclk_edges >= 1) begin
      watch(2, hreadyout);
      watch(3, hresp);
    end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin
    bit failed;
    $timeformat(-9, 3, " ns", 0);
    wait (rst_sample_n && hresetn);
    repeat (SETTLE_CYCLES + WATCH_CYCLES) @(posedge hclk);
    @(negedge hclk);

    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-10s  control  checked %4d  unknown %4d  wrong %4d",
               names[index], checked[index], unknown[index], wrong[index]);
      if (unknown[index] != 0 || wrong[index] != 0 || checked[index] < WATCH_CYCLES)
        failed = 1'b1;
    end
    $display("%-10s  data     %0s", "ts_record", $isunknown(ts_record) ? "unknown" : "known");
    $display("%-10s  data     %0s", "hrdata", $isunknown(hrdata) ? "unknown" : "known");
    $display("%-10s  data     %0s", "scan_out", $isunknown(scan_out) ? "unknown" : "known");

    if (failed) begin
      $display("RESET FAIL");
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
