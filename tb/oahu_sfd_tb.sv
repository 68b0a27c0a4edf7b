// ============================================================================
// oahu_sfd_tb.sv : self-checking top-level testbench of oahu_sfd
// ============================================================================
`timescale 1ns/1ps

module oahu_sfd_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          DESIGN_SAMPLE_BITS   = 1;
  localparam int          TAPS                 = 508;
  localparam int          SAMPLE_RESET_CYCLES  = 9;
  localparam int          RESET_LATENCY        = 1;
  localparam int          WARM_UP_CYCLES       = 85;
  localparam int          HCLK_RESET_CYCLES    = 5;
  localparam real         HCLK_PERIOD_NS       = 20.0;
  localparam int          CONFIG_WAIT_LIMIT    = 64;

  localparam int          RESULT_RECORD        = 1;
  localparam int          RESULT_FALSE_START   = 2;
  localparam int          RESULT_TIMEOUT       = 3;
  localparam int          RESULT_CODE_MISMATCH = 4;

  localparam logic [12:0] ADDR_ID              = 13'h000;
  localparam logic [12:0] ADDR_CTRL            = 13'h004;
  localparam logic [12:0] ADDR_STATUS          = 13'h008;
  localparam logic [12:0] ADDR_CODE_INDEX      = 13'h00C;
  localparam logic [12:0] ADDR_CODE0           = 13'h010;
  localparam logic [12:0] ADDR_CODE7           = 13'h02C;
  localparam logic [12:0] ADDR_SEED_CFG        = 13'h030;
  localparam logic [12:0] ADDR_DET_CFG         = 13'h034;
  localparam logic [12:0] ADDR_FP_CFG          = 13'h038;
  localparam logic [12:0] ADDR_FRAME_LIMIT     = 13'h03C;
  localparam logic [12:0] ADDR_TS_LO           = 13'h040;
  localparam logic [12:0] ADDR_TS_HI           = 13'h044;
  localparam logic [12:0] ADDR_FP_INFO         = 13'h048;
  localparam logic [12:0] ADDR_PEAK_MAG        = 13'h04C;
  localparam logic [12:0] ADDR_NOISE_FLOOR     = 13'h050;
  localparam logic [12:0] ADDR_CIR             = 13'h1000;

  localparam logic [31:0] ID_VALUE             = 32'h5FD0_0001;
  localparam logic [31:0] STICKY_BITS          = 32'h0000_0F00;

  localparam int          BIT_CFG_PENDING      = 0;
  localparam int          BIT_SAMPLE_IN_RESET  = 1;
  localparam int          BIT_FRAME_ACTIVE     = 2;
  localparam int          BIT_CIR_VALID        = 3;
  localparam int          BIT_OVERRUN          = 8;
  localparam int          BIT_START_DURING     = 9;
  localparam int          BIT_GAP              = 10;
  localparam int          BIT_FRAME_DONE       = 11;

  localparam int          OKAY                 = 0;
  localparam int          ERROR                = 1;
  localparam int          EITHER               = 2;

  localparam int          READY_ALWAYS         = -1;
  localparam int          READY_NEVER          = -2;

  localparam int          CIR_NONE             = 0;
  localparam int          CIR_EACH             = 1;
  localparam int          CIR_LAST             = 2;
  localparam int          CIR_SPOT             = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  sample_period_ns = 12.019;
  real  hclk_stretch_ns  = 0.0;
  logic clk_sample       = 1'b0;
  logic hclk             = 1'b0;
  bit   clocks_held      = 1'b0;

  // A held clock ends its half period low and starts again with the other
  // one, so every run of a group sees the clock phases of time 0.
  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period_ns))
      sample_period_ns = 12.019;
    forever begin
      #(sample_period_ns / 2.0);
      clk_sample = clocks_held ? 1'b0 : ~clk_sample;
      if (clocks_held)
        wait (!clocks_held);
    end
  end

  // A stretch set while hclk is high lengthens its next low phase once, which
  // moves every later hclk edge against clk_sample.
  initial begin
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = clocks_held ? 1'b0 : ~hclk;
      if (clocks_held)
        wait (!clocks_held);
      if (!hclk && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        rst_sample_n  = 1'b1;
  logic [47:0] fe_sample     = '0;
  logic        fe_valid      = 1'b0;
  logic        fe_start      = 1'b0;
  logic [4:0]  fe_code_index = '0;
  logic [39:0] tb_time       = '0;
  logic        ts_ready      = 1'b0;
  wire         sfd_strobe;
  wire         ts_valid;
  wire  [63:0] ts_record;

  logic        hresetn       = 1'b1;
  logic        hsel          = 1'b0;
  logic [12:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'b010;
  logic [31:0] hwdata        = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  // Another slave's wait state is modelled by forcing hready low
  bit          hready_forced = 1'b0;
  assign hready = hready_forced ? 1'b0 : hreadyout;

  oahu_sfd dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .fe_sample     (fe_sample),
    .fe_valid      (fe_valid),
    .fe_start      (fe_start),
    .fe_code_index (fe_code_index),
    .tb_time       (tb_time),
    .sfd_strobe    (sfd_strobe),
    .ts_valid      (ts_valid),
    .ts_ready      (ts_ready),
    .ts_record     (ts_record),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Report
  // ==========================================================================
  int      errors;
  string   test_name  = "workload";
  int      seed       = 1;
  bit      trace;
  int      poll_gap   = 4;
  realtime run_origin = 0;

  // Times are printed from the start of the run, which is time 0 unless the
  // run follows another one in a group.
  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime - run_origin, message);
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime - run_origin, message);
  endfunction

  // ==========================================================================
  // Reference cases
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [4:0]  code_index;
    logic [47:0] sample;
    logic [39:0] timebase;
  } line_t;

  typedef struct {
    int          number;
    int          result;
    int          strobe;
    int          latency;
    bit          has_record;
    logic [63:0] record;
    logic [2:0]  flags;
    int          deadline;
    int          cir_base;
  } frame_t;

  string       case_name;
  int          case_ready;
  line_t       stream[$];
  frame_t      frames[$];
  logic [31:0] cir_expected[$];
  logic [12:0] register_address[$];
  logic [31:0] register_value[$];

  function automatic int field_or_none(input string text);
    return text == "none" ? -1 : text.atoi();
  endfunction

  task automatic load_case(input string name);
    int          fd;
    string       text;
    string       word;
    string       argument;
    frame_t      frame;
    bit          open_frame;
    logic        valid;
    logic        start;
    logic [4:0]  code_index;
    logic [47:0] sample;
    logic [39:0] timebase;
    logic [31:0] address;
    logic [31:0] value;
    int          number;
    int          overrun;
    int          during;
    int          gap;
    logic [15:0] rail_i;
    logic [15:0] rail_q;

    case_name = name;
    stream.delete();
    frames.delete();
    cir_expected.delete();
    register_address.delete();
    register_value.delete();
    case_ready = READY_ALWAYS;

    fd = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".stim"});
      return;
    end
    void'($fgets(text, fd));
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%h %h %h %h %h", valid, start, code_index, sample, timebase) == 5)
        stream.push_back({valid, start, code_index, sample, timebase});
    end
    $fclose(fd);

    fd = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".expect"});
      return;
    end
    open_frame = 1'b0;
    void'($fgets(text, fd));
    while ($fgets(text, fd) > 0) begin
      word     = "";
      argument = "";
      void'($sscanf(text, "%s %s", word, argument));
      case (word)
        "": ;
        "sample_bits":
          if (argument.atoi() != DESIGN_SAMPLE_BITS)
            fail($sformatf("%s was made for SAMPLE_BITS %s, the design default is %0d", name, argument, DESIGN_SAMPLE_BITS));
        "reg": begin
          void'($sscanf(text, "%s %h %h", word, address, value));
          register_address.push_back(address[12:0]);
          register_value.push_back(value);
        end
        "ready": begin
          if (argument == "always")
            case_ready = READY_ALWAYS;
          else if ($sscanf(text, "%s %s %d", word, argument, number) == 3)
            case_ready = number;
        end
        "frame": begin
          if (open_frame)
            frames.push_back(frame);
          frame            = '{default: 0};
          frame.number     = argument.atoi();
          frame.strobe     = -1;
          frame.latency    = -1;
          frame.deadline   = -1;
          frame.cir_base   = -1;
          open_frame       = 1'b1;
        end
        "result":      frame.result   = argument.atoi();
        "strobe":      frame.strobe   = field_or_none(argument);
        "latency":     frame.latency  = field_or_none(argument);
        "ts_deadline": frame.deadline = field_or_none(argument);
        "record": begin
          frame.has_record = (argument != "none");
          if (frame.has_record)
            void'($sscanf(argument, "%h", frame.record));
        end
        "flags": begin
          void'($sscanf(text, "%s %d %d %d", word, overrun, during, gap));
          frame.flags = {gap[0], during[0], overrun[0]};
        end
        "cir": begin
          if (argument != "none") begin
            frame.cir_base = cir_expected.size();
            for (int t = 0; t < TAPS; t++) begin
              void'($fgets(text, fd));
              if ($sscanf(text, "%h %h %h", number, rail_i, rail_q) != 3 || number != t)
                fail($sformatf("%s.expect: CIR line %0d unreadable", name, t));
              cir_expected.push_back({rail_q, rail_i});
            end
          end
        end
        default:
          if (word[0] != "#")
            fail({name, ".expect: unknown line ", text});
      endcase
    end
    if (open_frame)
      frames.push_back(frame);
    $fclose(fd);
    $display("case %s: %0d cycles, %0d frames", name, stream.size(), frames.size());
  endtask

  function automatic logic [31:0] case_register(input logic [12:0] address);
    foreach (register_address[i])
      if (register_address[i] == address)
        return register_value[i];
    return reset_value(address);
  endfunction

  function automatic logic [31:0] expected_tap(input int frame_index, input int tap);
    return cir_expected[frames[frame_index].cir_base + tap];
  endfunction

  // ==========================================================================
  // Register shadow
  // ==========================================================================
  logic [31:0] shadow [0:15];
  bit          host_hold;
  int          frame_limit_previous;

  function automatic logic [31:0] register_mask(input logic [12:0] address);
    case (address)
      ADDR_CTRL:        return 32'h0000_0001;
      ADDR_CODE_INDEX:  return 32'h0000_001F;
      ADDR_SEED_CFG:    return 32'h0000_00FF;
      ADDR_DET_CFG:     return 32'h000F_0F7F;
      ADDR_FP_CFG:      return 32'hFFFF_01FF;
      ADDR_FRAME_LIMIT: return 32'h0000_FFFF;
      default:          return (address >= ADDR_CODE0 && address <= ADDR_CODE7) ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [12:0] address);
    case (address)
      ADDR_CODE_INDEX:  return 32'd9;
      ADDR_SEED_CFG:    return 32'd8;
      ADDR_DET_CFG:     return 32'h0008_0620;
      ADDR_FP_CFG:      return 32'h4020_0040;
      ADDR_FRAME_LIMIT: return 32'h0000_4000;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic bit is_writable(input logic [12:0] address);
    return register_mask(address) != 0;
  endfunction

  function automatic bit is_config(input logic [12:0] address);
    return address >= ADDR_CODE_INDEX && address <= ADDR_FRAME_LIMIT;
  endfunction

  function automatic bit is_cir(input logic [12:0] address);
    return address >= ADDR_CIR && address < ADDR_CIR + 4 * TAPS;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 16; i++)
      shadow[i] = reset_value(13'(4 * i));
    host_hold = 1'b0;
    frame_limit_previous = 16'h4000;
  endfunction

  function automatic void shadow_write(input logic [12:0] address, input logic [31:0] value);
    logic [12:0] word = {address[12:2], 2'b00};
    if (word == ADDR_FRAME_LIMIT)
      frame_limit_previous = shadow[ADDR_FRAME_LIMIT >> 2];
    if (word == ADDR_CTRL)
      host_hold = value[0];
    if (is_writable(word))
      shadow[word >> 2] = value & register_mask(word);
  endfunction

  function automatic int cir_wait_bound();
    int limit = shadow[ADDR_FRAME_LIMIT >> 2];
    if (frame_limit_previous > limit)
      limit = frame_limit_previous;
    if (limit == 0)
      limit = 1;
    return int'(0.601 * (16.0 * limit + 256.0)) + 12;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [12:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          outcome;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    realtime     done_at;
  } transfer_t;

  transfer_t bus[$];
  bit        bus_busy;
  bit        bus_data_phase;
  bit        hclk_reset_previous;
  bit        hclk_judged;

  function automatic transfer_t transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                                         input int outcome);
    transfer_t entry = '{default: 0};
    entry.write   = write;
    entry.address = address;
    entry.wdata   = wdata;
    entry.size    = 3'b010;
    entry.outcome = outcome;
    return entry;
  endfunction

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic bus_present(input int index);
    hsel   = 1'b1;
    haddr  = bus[index].address;
    htrans = 2'b10;
    hwrite = bus[index].write;
    hsize  = bus[index].size;
  endtask

  task automatic bus_acquire();
    wait (!bus_busy && hresetn === 1'b1);
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  function automatic void transfer_check(input int index);
    transfer_t entry = bus[index];
    int        limit = 0;
    int        waits = entry.error ? entry.waits - 1 : entry.waits;
    logic [12:0] word = {entry.address[12:2], 2'b00};
    if (!entry.write && is_cir(word))
      limit = cir_wait_bound();
    else if (entry.write && is_config(word))
      limit = CONFIG_WAIT_LIMIT;
    if (waits > limit)
      fail($sformatf("AHB %s 0x%03h: %0d wait states, at most %0d allowed",
                     entry.write ? "write" : "read", entry.address, waits, limit));
    if (entry.error && entry.outcome == OKAY)
      fail($sformatf("AHB %s 0x%03h: ERROR response, OKAY expected", entry.write ? "write" : "read", entry.address));
    if (!entry.error && entry.outcome == ERROR)
      fail($sformatf("AHB %s 0x%03h: OKAY response, ERROR expected", entry.write ? "write" : "read", entry.address));
    if (entry.write && !entry.error)
      shadow_write(entry.address, entry.wdata);
  endfunction

  // The queued transfers run back to back; with now set the first address goes out at once.
  // Outputs are sampled at the rising edge and inputs change at the falling edge, which is race-free and
  // adds no simulator time step.
  task automatic bus_execute(input bit now);
    int address_index = 0;
    int data_index    = -1;
    bit presented     = 1'b0;
    bit error_first   = 1'b0;
    bit taken;

    if (!now) begin
      @(negedge hclk);
    end
    bus_present(0);
    presented = 1'b1;

    forever begin
      @(posedge hclk);

      // reset drops every transfer in flight
      if (hresetn !== 1'b1) begin
        for (int i = (data_index >= 0 ? data_index : address_index); i < bus.size(); i++)
          bus[i].aborted = 1'b1;
        @(negedge hclk);
        bus_idle();
        bus_data_phase = 1'b0;
        return;
      end

      // data phase
      if (data_index >= 0) begin
        if (hreadyout !== 1'b1) begin
          bus[data_index].waits++;
          if (hresp === 1'b1) begin
            if (error_first)
              fail("ERROR response: hreadyout low in its second cycle");
            error_first = 1'b1;
            if (presented) begin
              @(negedge hclk);
              bus_idle();
              presented = 1'b0;
            end
          end else if (hresp !== 1'b0) begin
            fail("hresp unknown in a wait state");
          end else if (error_first) begin
            fail("ERROR response: hresp fell before hreadyout rose");
          end
          continue;
        end
        bus[data_index].rdata   = hrdata;
        bus[data_index].error   = (hresp === 1'b1);
        bus[data_index].done_at = $realtime;
        if (error_first && hresp !== 1'b1)
          fail("ERROR response: hresp low in its second cycle");
        if (!error_first && hresp === 1'b1)
          fail("ERROR response without its first cycle");
        if (hresp !== 1'b1 && hresp !== 1'b0)
          fail("hresp unknown at the end of a transfer");
        error_first = 1'b0;
        transfer_check(data_index);
        data_index = -1;
      end

      // address phase
      taken = presented && hready === 1'b1;
      @(negedge hclk);
      if (taken) begin
        data_index    = address_index;
        address_index = address_index + 1;
        hwdata        = bus[data_index].wdata;
        presented     = 1'b0;
      end
      if (!presented && address_index < bus.size()) begin
        bus_present(address_index);
        presented = 1'b1;
      end else if (!presented) begin
        bus_idle();
      end
      bus_data_phase = (data_index >= 0);
      if (data_index < 0 && !presented)
        break;
    end
  endtask

  // One process runs every bus sequence, so that its code exists once.
  bit bus_go;
  bit bus_now;

  initial begin : bus_server
    forever begin
      wait (bus_go);
      bus_execute(bus_now);
      bus_go = 1'b0;
    end
  end

  task automatic bus_run(input bit now);
    bus_now = now;
    bus_go  = 1'b1;
    wait (!bus_go);
  endtask

  task automatic ahb_access(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                            input int outcome, output logic [31:0] rdata, output bit error, output bit aborted);
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(write, address, wdata, outcome));
    bus_run(1'b0);
    rdata   = bus[0].rdata;
    error   = bus[0].error;
    aborted = bus[0].aborted;
    bus_release();
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, 32'h0, OKAY, data, error, aborted);
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    ahb_access(1'b1, address, data, OKAY, unused, error, aborted);
  endtask

  task automatic expect_register(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // ==========================================================================
  // AHB monitor
  // ==========================================================================
  always @(posedge hclk) begin : hclk_monitor
    if (hclk_reset_previous) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
        fail($sformatf("hclk reset: hreadyout %b hresp %b hrdata %h, expected 1 0 0", hreadyout, hresp, hrdata));
    end else if (hclk_judged && !bus_data_phase) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("no transfer in its data phase, yet hreadyout %b hresp %b", hreadyout, hresp));
    end
    hclk_reset_previous = (hresetn === 1'b0);
    if (hclk_reset_previous)
      hclk_judged = 1'b1;
  end

  // ==========================================================================
  // Sample engine: plays the stream and judges strobe and record each edge
  // ==========================================================================
  int          sample_edge;
  bit          sample_reset_previous = 1'b0;
  bit          sample_reset_older    = 1'b0;
  bit          sample_judged         = 1'b0;
  int          sample_resets;
  int          sample_reset_first    = -1;
  bit          manual_inputs;

  bit          play_request;
  bit          playing;
  int          play_index;
  int          play_limit;
  int          play_count;
  int          stream_base;
  int          stream_offset;
  int          frame_offset;
  bit          pause_after_record;
  int          pause_line;
  int          pause_need;
  bit          stop_armed;
  bit          paused;
  int          pause_armed;
  int          host_done;
  int          ready_mode;
  int          ready_edge;

  int          strobe_queue[$];
  int          record_queue[$];
  int          strobe_seen[$];
  int          record_seen[$];
  bit          record_previous_valid;
  bit          record_previous_ready;
  logic [63:0] record_previous;

  longint      lines_played;
  longint      valid_played;
  int          worst_sfd_latency;
  int          worst_ts_latency;

  function automatic int frame_number(input int index);
    return (frames[index].number + stream_offset) & 8'hFF;
  endfunction

  function automatic logic [63:0] frame_record(input int index);
    logic [63:0] record = frames[index].record;
    record[47:40] = 8'(frame_number(index));
    return record;
  endfunction

  function automatic void stop_stream();
    playing      = 1'b0;
    play_request = 1'b0;
    stop_armed   = 1'b0;
    pause_armed  = -1;
    ready_edge   = -1;
    frame_offset = 0;
    sample_resets++;
  endfunction

  function automatic void judge_strobe();
    int index;
    int expected;
    int measured;
    if (sfd_strobe === 1'b1) begin
      if (strobe_queue.size() > 0 && sample_edge >= stream_base + frames[strobe_queue[0]].strobe - 16) begin
        index    = strobe_queue.pop_front();
        expected = stream_base + frames[index].strobe;
        measured = sample_edge - (expected - frames[index].latency);
        strobe_seen[index] = sample_edge;
        if (trace)
          note($sformatf("sfd_strobe in stream cycle %0d", sample_edge - stream_base));
        if (measured > worst_sfd_latency)
          worst_sfd_latency = measured;
        if (sample_edge != expected)
          fail($sformatf("%s frame %0d: sfd_strobe in cycle %0d, expected %0d", case_name, frames[index].number,
                         sample_edge - stream_base, frames[index].strobe));
      end else begin
        fail($sformatf("sfd_strobe not expected (stream cycle %0d)", sample_edge - stream_base));
      end
    end else if (sfd_strobe !== 1'b0) begin
      fail("sfd_strobe unknown");
    end
    while (strobe_queue.size() > 0 && sample_edge > stream_base + frames[strobe_queue[0]].strobe + 16) begin
      index = strobe_queue.pop_front();
      fail($sformatf("%s frame %0d: no sfd_strobe near cycle %0d", case_name, frames[index].number,
                     frames[index].strobe));
    end
  endfunction

  function automatic void judge_record();
    bit          fresh;
    int          index;
    logic [63:0] expected;
    if (record_previous_valid && !record_previous_ready) begin
      if (ts_valid !== 1'b1)
        fail("ts_valid fell before ts_ready");
      else if (ts_record !== record_previous)
        fail($sformatf("ts_record changed from %h to %h while held", record_previous, ts_record));
    end
    if (ts_valid !== 1'b1 && ts_valid !== 1'b0)
      fail("ts_valid unknown");
    fresh = (ts_valid === 1'b1) && !(record_previous_valid && !record_previous_ready);
    if (fresh) begin
      if (record_queue.size() == 0) begin
        fail($sformatf("record %h not expected (stream cycle %0d)", ts_record, sample_edge - stream_base));
      end else begin
        index    = record_queue.pop_front();
        expected = frame_record(index);
        if (trace)
          note($sformatf("record %h in stream cycle %0d", ts_record, sample_edge - stream_base));
        record_seen[index] = sample_edge;
        if (ts_record !== expected)
          fail($sformatf("%s frame %0d: record %h, expected %h", case_name, frames[index].number, ts_record, expected));
        if (sample_edge > stream_base + frames[index].deadline)
          fail($sformatf("%s frame %0d: ts_valid in cycle %0d, after its deadline %0d", case_name,
                         frames[index].number, sample_edge - stream_base, frames[index].deadline));
        if (strobe_seen[index] >= 0 && sample_edge - strobe_seen[index] > worst_ts_latency)
          worst_ts_latency = sample_edge - strobe_seen[index];
        if (play_limit >= 0 && index == play_limit - 1)
          stop_armed = 1'b1;
        else if (pause_after_record)
          pause_armed = index + 1;
      end
    end
    while (record_queue.size() > 0 && sample_edge > stream_base + frames[record_queue[0]].deadline) begin
      index = record_queue.pop_front();
      fail($sformatf("%s frame %0d: no record by cycle %0d", case_name, frames[index].number,
                     frames[index].deadline));
    end
    if (fresh && ready_mode >= 0)
      ready_edge = sample_edge + ready_mode;
  endfunction

  function automatic void begin_stream();
    stream_base = sample_edge + 1;
    strobe_queue.delete();
    record_queue.delete();
    strobe_seen.delete();
    record_seen.delete();
    for (int i = 0; i < play_count; i++) begin
      strobe_seen.push_back(-1);
      record_seen.push_back(-1);
      if (frames[i].strobe >= 0)
        strobe_queue.push_back(i);
      if (frames[i].has_record && !frames[i].flags[0])
        record_queue.push_back(i);
    end
    play_index   = 0;
    stop_armed   = 1'b0;
    pause_armed  = -1;
    playing      = 1'b1;
    play_request = 1'b0;
  endfunction

  task automatic drive_idle();
    fe_valid = 1'b0;
    fe_start = 1'b0;
  endtask

  task automatic drive_line();
    line_t line;
    line = stream[play_index];
    if (line.valid && line.start) begin
      if (stop_armed) begin
        playing = 1'b0;
        drive_idle();
        return;
      end
      if (pause_armed >= 0 && host_done < pause_armed || play_index == pause_line && host_done < pause_need) begin
        stream_base++;
        paused = 1'b1;
        drive_idle();
        return;
      end
      pause_armed = -1;
      paused      = 1'b0;
    end
    fe_valid      = line.valid;
    fe_start      = line.start;
    fe_code_index = line.code_index;
    fe_sample     = line.sample;
    tb_time       = line.timebase;
    lines_played++;
    if (line.valid)
      valid_played++;
    play_index++;
    if (play_index >= stream.size())
      playing = 1'b0;
  endtask

  always @(posedge clk_sample) begin : sample_engine
    bit reset_now;
    bit transfer_now;
    sample_edge++;

    // judge the outputs seen at this edge
    // The pin resets the S1 registers at its first low edge and the rest of
    // the sample domain from the next edge through the edge that samples it
    // high. Outputs are therefore zero exactly when the pin was low two edges
    // ago, and those driven from the first low edge are judged as usual.
    reset_now = (rst_sample_n === 1'b0);
    if (sample_reset_older) begin
      if (sfd_strobe !== 1'b0 || ts_valid !== 1'b0 || ts_record !== 64'h0)
        fail($sformatf("sample reset: sfd_strobe %b ts_valid %b ts_record %h, expected zeros",
                       sfd_strobe, ts_valid, ts_record));
    end else if (sample_judged) begin
      judge_strobe();
      judge_record();
    end
    transfer_now = (ts_valid === 1'b1) && (ts_ready === 1'b1);
    if (transfer_now)
      ready_edge = -1;
    if (reset_now) begin
      if (!sample_reset_previous)
        sample_reset_first = sample_edge;
      stop_stream();
    end
    if (sample_reset_previous && !sample_reset_older) begin
      sample_judged = 1'b1;
      strobe_queue.delete();
      record_queue.delete();
    end
    sample_reset_older    = sample_reset_previous;
    sample_reset_previous = reset_now;
    record_previous_valid = (ts_valid === 1'b1);
    record_previous_ready = (ts_ready === 1'b1);
    record_previous       = ts_record;

    // drive the next cycle
    @(negedge clk_sample);
    case (ready_mode)
      READY_ALWAYS: ts_ready = 1'b1;
      READY_NEVER:  ts_ready = 1'b0;
      default:      ts_ready = (ready_edge >= 0 && sample_edge + 1 >= ready_edge);
    endcase
    if (!manual_inputs) begin
      if (!playing && play_request && !reset_now)
        begin_stream();
      if (playing)
        drive_line();
      else
        drive_idle();
    end
  end

  // ==========================================================================
  // Sample-side directed stimulus
  // ==========================================================================
  logic [39:0] manual_time = 40'h12_3456_0000;

  task automatic sample_cycle(input bit valid, input bit start, input logic [4:0] code_index);
    @(negedge clk_sample);
    fe_valid      = valid;
    fe_start      = start;
    fe_code_index = code_index;
    fe_sample     = valid ? 48'({$urandom, $urandom}) : 48'h0;
    tb_time       = manual_time;
    if (valid)
      manual_time = manual_time + 40'd768;
  endtask

  task automatic sample_cycles(input int count, input bit valid);
    repeat (count)
      sample_cycle(valid, 1'b0, shadow[ADDR_CODE_INDEX >> 2][4:0]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // With now set the reset is driven at once; the caller must stand away from a rising edge.
  task automatic sample_reset(input int cycles, input bit now, input bit start_after);
    if (!now)
      @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (cycles)
      @(negedge clk_sample);
    rst_sample_n = 1'b1;
    if (start_after) begin
      fe_valid      = 1'b1;
      fe_start      = 1'b1;
      fe_code_index = shadow[ADDR_CODE_INDEX >> 2][4:0];
      fe_sample     = 48'({$urandom, $urandom});
      @(negedge clk_sample);
      fe_valid = 1'b0;
      fe_start = 1'b0;
    end
  endtask

  task automatic hclk_reset(input int cycles, input bit now);
    if (!now)
      @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles)
      @(negedge hclk);
    hresetn = 1'b1;
    shadow_reset();
  endtask

  // Write a configuration register and read it back in the first cycles after an hclk reset.
  task automatic first_access(input logic [12:0] address, input logic [31:0] value, input bit now);
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b1, address, value, OKAY));
    bus.push_back(transfer(1'b0, address, 32'h0, OKAY));
    bus_run(now);
    if (bus[0].aborted || bus[1].aborted)
      fail("first access after reset aborted");
    else if (bus[1].rdata !== (value & register_mask(address)))
      fail($sformatf("first access after reset: 0x%03h reads 0x%08h after writing 0x%08h", address, bus[1].rdata, value));
    bus_release();
  endtask

  task automatic reset_both();
    manual_inputs = 1'b1;
    fork
      sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
      hclk_reset(HCLK_RESET_CYCLES, 1'b0);
    join
    manual_inputs = 1'b0;
  endtask

  // Waits until the configuration copy that follows a reset or a write is done.
  task automatic wait_config();
    logic [31:0] status;
    repeat (2)
      @(posedge hclk);
    for (int i = 0; i < 400; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (!status[BIT_CFG_PENDING] && !status[BIT_SAMPLE_IN_RESET])
        return;
    end
    fail($sformatf("configuration copy not done, STATUS 0x%08h", status));
  endtask

  task automatic write_case_registers();
    if (register_address.size() == 0)
      return;
    bus_acquire();
    bus.delete();
    foreach (register_address[i])
      bus.push_back(transfer(1'b1, register_address[i], register_value[i], OKAY));
    bus_run(1'b0);
    bus_release();
  endtask

  task automatic fresh_case(input string name);
    load_case(name);
    reset_both();
    write_case_registers();
    wait_config();
    ready_mode = case_ready;
  endtask

  task automatic continue_case(input string name);
    load_case(name);
    write_case_registers();
    wait_config();
    ready_mode = case_ready;
  endtask

  // ==========================================================================
  // Host side: status returns, result registers and the CIR
  // ==========================================================================
  int  cir_policy;
  int  full_at = -1;
  bit  host_abort;
  bit  host_slow;
  bit  status_strict;
  bit  cir_valid_model;
  int  cir_frame_model;
  int  cir_page_frame;
  int  hold_scenario;
  int  cirs_checked;
  logic [31:0] readout [0:TAPS-1];

  function automatic void apply_page(input int index);
    if (frames[index].result == RESULT_RECORD && !host_hold) begin
      cir_valid_model = 1'b1;
      cir_frame_model = frame_number(index);
      cir_page_frame  = index;
    end
  endfunction

  function automatic void page_after_sample_reset();
    cir_valid_model = 1'b0;
    cir_frame_model = 0;
    cir_page_frame  = -1;
  endfunction

  task automatic read_taps(input int count, input int release_at, input int release_value);
    bit error;
    bit aborted;
    for (int t = 0; t < count; t++) begin
      ahb_access(1'b0, ADDR_CIR + 13'(4 * t), 32'h0, OKAY, readout[t], error, aborted);
      if (t == release_at)
        host_done = release_value;
    end
  endtask

  // Dense readout: every fifth tap reaches each row and each bank, and the four flip-flop taps are added.
  localparam int DENSE_STRIDE = 5;

  function automatic bit dense_tap(input int tap);
    return tap % DENSE_STRIDE == 0 || tap >= TAPS - 4;
  endfunction

  task automatic read_dense();
    bit error;
    bit aborted;
    for (int t = 0; t < TAPS; t++)
      if (dense_tap(t))
        ahb_access(1'b0, ADDR_CIR + 13'(4 * t), 32'h0, OKAY, readout[t], error, aborted);
  endtask

  function automatic int compare_page(input int index, input string what);
    int wrong = 0;
    for (int t = 0; t < TAPS; t++) begin
      if (dense_tap(t) && readout[t] !== expected_tap(index, t)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: CIR[%0d] reads %h, expected %h (frame %0d)", what, t, readout[t],
                         expected_tap(index, t), frames[index].number));
      end
    end
    return wrong;
  endfunction

  localparam int SPOT_TAPS = 12;
  int spot_tap [SPOT_TAPS] = '{0, 1, 5, 6, 83, 84, 251, 503, 504, 505, 506, 507};

  // A CIR read takes about 17 hclk cycles, so most frames get the spot taps (both pages of every
  // bank row end, a middle row and the four flip-flop taps) and a few get the dense set.
  task automatic cir_spot(input int index, input string what);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    for (int i = 0; i < SPOT_TAPS; i++) begin
      ahb_access(1'b0, ADDR_CIR + 13'(4 * spot_tap[i]), 32'h0, OKAY, data, error, aborted);
      if (data !== expected_tap(index, spot_tap[i]))
        fail($sformatf("%s: CIR[%0d] reads %h, expected %h (frame %0d)", what, spot_tap[i], data,
                       expected_tap(index, spot_tap[i]), frames[index].number));
    end
  endtask

  // Reads the host page; CIR_FRAME must hold still across the readout.
  task automatic cir_readout(input int index, input bit full, input string what);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          wrong = 0;
    ahb_read(ADDR_STATUS, status_before);
    if (full)
      read_dense();
    else
      cir_spot(index, what);
    ahb_read(ADDR_STATUS, status_after);
    host_slow = 1'b1;
    if (status_before[31:24] !== status_after[31:24]) begin
      fail($sformatf("%s: CIR_FRAME moved from %0d to %0d during the readout", what, status_before[31:24], status_after[31:24]));
      return;
    end
    if (status_after[31:24] != 8'(cir_frame_model) || !status_after[BIT_CIR_VALID])
      fail($sformatf("%s: STATUS 0x%08h, host page of frame %0d expected", what, status_after, cir_frame_model));
    if (full)
      wrong = compare_page(index, what);
    if (full && wrong == 0)
      cirs_checked++;
  endtask

  function automatic void page_stats(input int index, output int peak, output int peak_tap, output int floor_value);
    longint sum = 0;
    peak     = -1;
    peak_tap = 0;
    for (int t = 0; t < TAPS; t++) begin
      logic [31:0]        word;
      logic signed [15:0] rail_i;
      logic signed [15:0] rail_q;
      int                 magnitude;
      word      = expected_tap(index, t);
      rail_i    = word[15:0];
      rail_q    = word[31:16];
      magnitude = (rail_i < 0 ? -int'(rail_i) : int'(rail_i)) + (rail_q < 0 ? -int'(rail_q) : int'(rail_q));
      sum += magnitude;
      if (magnitude > peak) begin
        peak     = magnitude;
        peak_tap = t;
      end
    end
    floor_value = int'(sum >> 9);
  endfunction

  task automatic check_results(input int index, input logic [31:0] status);
    logic [31:0] ts_lo;
    logic [31:0] ts_hi;
    logic [31:0] fp_info;
    logic [31:0] peak_mag;
    logic [31:0] noise_floor;
    logic [31:0] again;
    logic [63:0] record = frame_record(index);
    int          peak;
    int          peak_tap;
    int          floor_value;
    string       what = $sformatf("%s frame %0d", case_name, frames[index].number);

    ahb_read(ADDR_TS_LO,       ts_lo);
    ahb_read(ADDR_TS_HI,       ts_hi);
    ahb_read(ADDR_FP_INFO,     fp_info);
    ahb_read(ADDR_PEAK_MAG,    peak_mag);
    ahb_read(ADDR_NOISE_FLOOR, noise_floor);
    ahb_read(ADDR_STATUS,      again);
    if (again[23:16] !== status[23:16])
      return;
    if (ts_lo !== record[31:0] || ts_hi[7:0] !== record[39:32])
      fail($sformatf("%s: TS_HI/TS_LO %h/%h, expected TS %h", what, ts_hi, ts_lo, record[39:0]));
    if (ts_hi[16:8] !== record[56:48])
      fail($sformatf("%s: TS_HI[16:8] %0d, expected F %0d", what, ts_hi[16:8], record[56:48]));
    if (fp_info[8:0] !== record[56:48] || fp_info[31:25] !== record[63:57])
      fail($sformatf("%s: FP_INFO 0x%08h, expected F %0d N_acc %0d", what, fp_info, record[56:48], record[63:57]));
    if (frames[index].cir_base >= 0) begin
      page_stats(index, peak, peak_tap, floor_value);
      if (fp_info[24:16] !== 9'(peak_tap))
        fail($sformatf("%s: FP_INFO peak tap %0d, expected %0d", what, fp_info[24:16], peak_tap));
      if (peak_mag !== 32'(peak))
        fail($sformatf("%s: PEAK_MAG %0d, expected %0d", what, peak_mag, peak));
      if (noise_floor !== 32'(floor_value))
        fail($sformatf("%s: NOISE_FLOOR %0d, expected %0d", what, noise_floor, floor_value));
    end
  endtask

  task automatic clear_sticky(input logic [31:0] status);
    logic [31:0] status_after;
    ahb_write(ADDR_STATUS, STICKY_BITS);
    ahb_read(ADDR_STATUS, status_after);
    if (status_after[23:16] === status[23:16] && status_after[11:8] !== 4'h0)
      fail($sformatf("STATUS 0x%08h after writing ones to its W1C bits", status_after));
  endtask

  // Hold run: page kept by HOST_HOLD, then a readout that a frame interrupts
  localparam int INTERRUPTED_TAPS = 60;

  task automatic hold_step(input int index);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int          switch_tap;
    int          next_frame;
    case (hold_scenario)
      1: if (index == 0) begin
        ahb_write(ADDR_CTRL, 32'h1);
        note("HOST_HOLD set after frame 1");
      end else if (index == 1) begin
        ahb_write(ADDR_CTRL, 32'h0);
        note("HOST_HOLD cleared after frame 2");
      end else if (index == 2) begin
        next_frame = 3;
        ahb_read(ADDR_STATUS, status_before);
        read_taps(INTERRUPTED_TAPS, 19, 3);
        ahb_read(ADDR_STATUS, status_after);
        host_slow = 1'b1;
        if (status_before[31:24] !== 8'(frame_number(2)) || status_after[31:24] !== 8'(frame_number(next_frame)))
          fail($sformatf("interrupted readout: CIR_FRAME %0d before and %0d after, expected %0d and %0d",
                         status_before[31:24], status_after[31:24], frame_number(2), frame_number(next_frame)));
        switch_tap = 0;
        while (switch_tap < INTERRUPTED_TAPS && readout[switch_tap] === expected_tap(2, switch_tap))
          switch_tap++;
        for (int t = switch_tap; t < INTERRUPTED_TAPS; t++)
          if (readout[t] !== expected_tap(next_frame, t)) begin
            fail($sformatf("interrupted readout: CIR[%0d] %h matches neither page (frames %0d, %0d)", t, readout[t],
                           frames[2].number, frames[next_frame].number));
            break;
          end
        note($sformatf("interrupted readout: taps 0..%0d from frame %0d, the rest from frame %0d",
                       switch_tap - 1, frames[2].number, frames[next_frame].number));
      end
      default: ;
    endcase
  endtask

  task automatic handle_status(input logic [31:0] status, inout int next);
    int         number = status[23:16];
    int         index  = -1;
    logic [2:0] allowed;
    logic [2:0] sticky;
    string      what;

    if (trace)
      note($sformatf("STATUS 0x%08h", status));
    for (int j = next; j < play_count; j++)
      if (frame_number(j) == number) begin
        index = j;
        break;
      end
    if (index < 0) begin
      fail($sformatf("status return of frame %0d not expected (STATUS 0x%08h)", number, status));
      clear_sticky(status);
      return;
    end
    allowed = frames[index].flags;
    for (int j = next; j < index; j++) begin
      if (host_slow)
        note($sformatf("status of frame %0d superseded while the host was busy", frame_number(j)));
      else
        fail($sformatf("status return of frame %0d missing", frame_number(j)));
      allowed |= frames[j].flags;
      apply_page(j);
    end
    apply_page(index);
    what   = $sformatf("%s frame %0d", case_name, frames[index].number);
    sticky = status[10:8];

    if (status[6:4] !== 3'(frames[index].result))
      fail($sformatf("%s: LAST_RESULT %0d, expected %0d", what, status[6:4], frames[index].result));
    if ((sticky & ~allowed) != 0 || (sticky & frames[index].flags) != frames[index].flags)
      fail($sformatf("%s: flags OVERRUN/START_DURING_FRAME/GAP %b%b%b, expected %b%b%b", what, sticky[0], sticky[1],
                     sticky[2], frames[index].flags[0], frames[index].flags[1], frames[index].flags[2]));
    if (status[BIT_CIR_VALID] !== cir_valid_model)
      fail($sformatf("%s: CIR_VALID %b, expected %b", what, status[BIT_CIR_VALID], cir_valid_model));
    else if (cir_valid_model && status[31:24] !== 8'(cir_frame_model))
      fail($sformatf("%s: CIR_FRAME %0d, expected %0d", what, status[31:24], cir_frame_model));
    if (status_strict && (status[BIT_CFG_PENDING] || status[BIT_SAMPLE_IN_RESET]))
      fail($sformatf("%s: STATUS 0x%08h shows a pending copy or a sample reset", what, status));
    clear_sticky(status);
    host_slow = 1'b0;

    if (frames[index].result == RESULT_RECORD)
      check_results(index, status);
    if (cir_valid_model && cir_page_frame >= 0 && frames[cir_page_frame].cir_base >= 0) begin
      if (cir_policy == CIR_EACH && (frames[index].result == RESULT_RECORD || pause_line >= 0))
        cir_readout(cir_page_frame, index == full_at, what);
      else if (cir_policy == CIR_LAST && index == play_count - 1)
        cir_readout(cir_page_frame, index == full_at, what);
      else if (cir_policy == CIR_SPOT && frames[index].result == RESULT_RECORD)
        cir_spot(cir_page_frame, what);
    end
    if (hold_scenario != 0)
      hold_step(index);
    next      = index + 1;
    host_done = next;
  endtask

  task automatic host_follow();
    logic [31:0] status;
    int          next  = 0;
    int          quiet = 0;
    while (next < play_count && !host_abort) begin
      ahb_read(ADDR_STATUS, status);
      if (host_abort)
        break;
      if (status[BIT_FRAME_DONE]) begin
        handle_status(status, next);
        quiet = 0;
      end else begin
        repeat (poll_gap)
          @(posedge hclk);
      end
      // a lost status return must not hold a paused stream forever
      if (!status[BIT_FRAME_DONE] && (paused || (!playing && !play_request))) begin
        quiet++;
        if (quiet > 400) begin
          fail($sformatf("%s: status return of frame %0d never came", case_name, frame_number(next)));
          apply_page(next);
          next++;
          host_done = next;
          quiet     = 0;
        end
      end
    end

    // frames whose status was lost still moved the host page
    for (int j = next; j < play_count && !host_abort; j++)
      apply_page(j);
    host_done = 1 << 20;
  endtask

  bit host_go;

  initial begin : host_server
    forever begin
      wait (host_go);
      host_follow();
      host_go = 1'b0;
    end
  end

  task automatic host_run();
    host_go = 1'b1;
    wait (!host_go);
  endtask

  task automatic wait_expectations();
    for (int i = 0; i < 4000 && (strobe_queue.size() > 0 || record_queue.size() > 0); i++)
      @(posedge clk_sample);
  endtask

  // Plays the loaded case (its first limit frames, or all) with the host following its status returns.
  task automatic play(input int limit, input int policy, input bit follow);
    int resets_before = sample_resets;
    play_limit         = limit;
    play_count         = (limit < 0 || limit > frames.size()) ? frames.size() : limit;
    cir_policy         = policy;
    pause_after_record = (policy == CIR_EACH);
    stream_offset      = frame_offset;
    host_done          = 0;
    host_abort         = 1'b0;
    host_slow          = 1'b0;
    if (follow)
      ahb_write(ADDR_STATUS, STICKY_BITS);
    play_request       = 1'b1;
    fork
      if (follow)
        host_run();
      else
        host_done = 1 << 20;
      begin
        wait (!play_request);
        wait (!playing);
      end
    join
    wait_expectations();
    pause_line = -1;
    if (sample_resets == resets_before)
      frame_offset = (stream_offset + play_count) & 8'hFF;
  endtask

  // ==========================================================================
  // Runs with reference cases
  // ==========================================================================
  // With full set, the last frame of the last case has its whole page read.
  task automatic run_cases(input string names [$], input int policy, input bit full);
    foreach (names[i]) begin
      fresh_case(names[i]);
      page_after_sample_reset();
      full_at = (full && i == names.size() - 1) ? frames.size() - 1 : -1;
      play(-1, policy, 1'b1);
    end
    full_at = -1;
  endtask

  task automatic run_workload();
    real samples_per_cycle;
    fresh_case("workload");
    page_after_sample_reset();
    lines_played      = 0;
    valid_played      = 0;
    worst_sfd_latency = 0;
    worst_ts_latency  = 0;
    play(-1, CIR_LAST, 1'b1);
    samples_per_cycle = 6.0 * real'(valid_played) / real'(lines_played);
    if (errors == 0)
      $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    else
      $display("samples_per_cycle %0.3f not counted: the run has mismatches", samples_per_cycle);
    $display("FIGURE sfd_latency_cycles %0d", worst_sfd_latency);
    $display("FIGURE ts_latency_cycles %0d", worst_ts_latency);
  endtask

  // A start on noise must leave the host page alone
  task automatic run_false_start();
    int second_start = -1;
    int starts       = 0;
    run_cases('{"false_start"}, CIR_EACH, 1'b0);
    foreach (stream[i])
      if (stream[i].valid && stream[i].start) begin
        starts++;
        if (starts == 2) begin
          second_start = i;
          break;
        end
      end
    continue_case("false_start");
    pause_line = second_start;
    pause_need = 1;
    full_at    = 0;
    play(-1, CIR_EACH, 1'b1);
    full_at    = -1;
  endtask

  // Frames 5 and 6 follow the interrupted readout as usual
  task automatic run_hold();
    fresh_case("latency_phases");
    page_after_sample_reset();
    hold_scenario = 1;
    play(-1, CIR_EACH, 1'b1);
    hold_scenario = 0;
    if (host_hold)
      fail("HOST_HOLD still set at the end of the hold run");
  endtask

  // ==========================================================================
  // Time-out on the final close
  // ==========================================================================
  // With L = 16 * max(FRAME_LIMIT, 1), the time-out ends the frame at edge
  // start + L, the edge that loads a strobe for cycle start + L + 1. The block
  // holding the final close sample is taken by S1 at the edge that ends its
  // cycle and enters S4 two edges later (S3 at the next edge), so the close
  // cycle is placed CLOSE_TO_LIMIT edges before the limit. Gap cycles after the
  // start make the two edges one, so the block is never decided and its window
  // is left open. At least one gap cycle is placed, so the limit also counts
  // cycles without fe_valid and the frame ends with GAP. The strobe would come
  // 9 cycles after the limit, so the frame must end as TIMEOUT, and the next
  // frame must not see the open window.
  localparam string EDGE_CASE      = "slot_edge";
  localparam int    STROBE_LATENCY = 11;
  localparam int    S1_TO_S4       = 2;
  localparam int    CLOSE_TO_LIMIT = S1_TO_S4;

  task automatic drive_stream_line(input int index);
    @(negedge clk_sample);
    fe_valid      = stream[index].valid;
    fe_start      = stream[index].start;
    fe_code_index = stream[index].code_index;
    fe_sample     = stream[index].sample;
    tb_time       = stream[index].timebase;
  endtask

  task automatic timeout_on_close();
    int          start_line = -1;
    int          close_line;
    int          span;
    int          limit;
    int          gaps;
    logic [31:0] status;

    foreach (stream[i])
      if (stream[i].valid && stream[i].start) begin
        start_line = i;
        break;
      end
    close_line = frames[0].strobe - STROBE_LATENCY;
    span       = close_line - start_line + CLOSE_TO_LIMIT;
    limit      = span / 16 + 1;
    gaps       = 16 * limit - span;

    ahb_write(ADDR_FRAME_LIMIT, 32'(limit));
    wait_config();
    ahb_write(ADDR_STATUS, STICKY_BITS);
    manual_inputs = 1'b1;
    for (int i = 0; i <= close_line + 16; i++) begin
      drive_stream_line(i);
      if (i == start_line)
        repeat (gaps)
          sample_cycle(1'b0, 1'b0, stream[i].code_index);
    end
    sample_cycle(1'b0, 1'b0, 5'h0);
    manual_inputs = 1'b0;
    frame_offset = (frame_offset + 1) & 8'hFF;
    note($sformatf("FRAME_LIMIT %0d with %0d gap cycles ends the frame on its final close", limit, gaps));
    note($sformatf("close sample in cycle start + %0d, its block at S4 from edge start + %0d, limit edge start + %0d",
                   close_line - start_line + gaps, close_line - start_line + gaps + S1_TO_S4, 16 * limit));

    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[BIT_FRAME_DONE])
        break;
    end
    if (status[6:4] != RESULT_TIMEOUT || status[23:16] != 8'(frame_offset) || !status[BIT_FRAME_DONE] ||
        status[BIT_GAP] != (gaps != 0) || status[BIT_START_DURING] || status[BIT_OVERRUN])
      fail($sformatf("time-out on the final close: STATUS 0x%08h, expected TIMEOUT of frame %0d, GAP %0d",
                     status, frame_offset, gaps != 0));
    if (status[BIT_CIR_VALID] !== cir_valid_model || (cir_valid_model && status[31:24] !== 8'(cir_frame_model)))
      fail($sformatf("time-out on the final close: STATUS 0x%08h, CIR_VALID %0d and CIR_FRAME %0d expected", status,
                     cir_valid_model, cir_frame_model));

    ahb_write(ADDR_FRAME_LIMIT, case_register(ADDR_FRAME_LIMIT));
    wait_config();
  endtask

  // Row 0 of every bank, written by the block that crosses into a slot beside the tap flip-flops
  task automatic check_first_row(input int index, input string what);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    if (!cir_valid_model || cir_page_frame != index) begin
      fail($sformatf("%s: host page not from this frame", what));
      return;
    end
    for (int t = 0; t < 6; t++) begin
      ahb_access(1'b0, ADDR_CIR + 13'(4 * t), 32'h0, OKAY, data, error, aborted);
      if (data !== expected_tap(index, t))
        fail($sformatf("%s: CIR[%0d] reads %h, expected %h", what, t, data, expected_tap(index, t)));
    end
  endtask

  // ==========================================================================
  // Time-out of a waiting CIR read
  // ==========================================================================
  task automatic timeout_read(input int limit, input int tap, input int page_frame);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     start_time;
    realtime     timeout_time;
    realtime     done_time;
    int          bound;
    int          cycles = 16 * (limit == 0 ? 1 : limit);

    ahb_write(ADDR_FRAME_LIMIT, 32'(limit));
    wait_config();
    ahb_write(ADDR_STATUS, STICKY_BITS);
    bound = int'(0.601 * (16.0 * (limit == 0 ? 1 : limit) + 256.0)) + 12;
    manual_inputs = 1'b1;
    fork
      begin
        sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
        start_time   = $realtime + sample_period_ns / 2.0;
        timeout_time = start_time + cycles * sample_period_ns;
        sample_cycles(cycles + 40, 1'b0);
      end
      begin
        bus_acquire();
        bus.delete();
        bus.push_back(transfer(1'b0, ADDR_CIR + 13'(4 * tap), 32'h0, OKAY));
        bus_run(1'b0);
        data      = bus[0].rdata;
        done_time = bus[0].done_at;
        if (bus[0].waits > bound)
          fail($sformatf("time-out read: %0d wait states, bound %0d", bus[0].waits, bound));
        bus_release();
      end
    join
    manual_inputs = 1'b0;
    frame_offset  = (frame_offset + 1) & 8'hFF;
    if (done_time < timeout_time - sample_period_ns)
      fail($sformatf("time-out read ended at %0.1f ns, before the frame time-out at %0.1f ns", done_time, timeout_time));
    note($sformatf("FRAME_LIMIT %0d: read waited until %0.1f ns after the time-out", limit, done_time - timeout_time));
    if (page_frame >= 0 && data !== expected_tap(page_frame, tap))
      fail($sformatf("time-out read: CIR[%0d] %h, expected %h", tap, data, expected_tap(page_frame, tap)));
    for (int i = 0; i < 100; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[BIT_FRAME_DONE])
        break;
    end
    if (status[6:4] != RESULT_TIMEOUT || status[23:16] != 8'(frame_offset) || !status[BIT_GAP] || !status[BIT_FRAME_DONE])
      fail($sformatf("time-out frame: STATUS 0x%08h, expected TIMEOUT of frame %0d with GAP", status, frame_offset));
    if (page_frame >= 0 && (!status[BIT_CIR_VALID] || status[31:24] != 8'(cir_frame_model)))
      fail($sformatf("time-out frame: STATUS 0x%08h, host page of frame %0d expected", status, cir_frame_model));
  endtask

  task automatic run_timeout_read();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    run_cases('{"timeout"}, CIR_EACH, 1'b0);
    continue_case("gap");
    play(-1, CIR_EACH, 1'b1);

    timeout_read(8, 77, 0);
    timeout_read(0, 505, 0);

    // a sample reset ends a waiting read with ERROR
    ahb_write(ADDR_FRAME_LIMIT, 32'h100);
    wait_config();
    manual_inputs = 1'b1;
    fork
      begin
        sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
        sample_cycles(200, 1'b0);
        sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
      end
      begin
        ahb_access(1'b0, ADDR_CIR + 13'(4 * 300), 32'h0, ERROR, data, error, aborted);
      end
    join
    manual_inputs = 1'b0;
    page_after_sample_reset();
    wait_config();

    // a frame cut at its final close, then the same frame in full
    load_case(EDGE_CASE);
    write_case_registers();
    wait_config();
    ready_mode = case_ready;
    timeout_on_close();
    play(1, CIR_SPOT, 1'b1);
    check_first_row(0, "slot_edge frame 1");
  endtask

  // ==========================================================================
  // Staged configuration across a frame end
  // ==========================================================================
  // Frame A runs on the old bundle, and the new one (another code and other
  // first-path settings) is written and copied during A. Frame B, sent with
  // the new code, starts from two cycles before to three after the cycle in
  // which A's ts_valid rises. A start before that cycle may be ignored with
  // START_DURING_FRAME, and a start in it may take either bundle; a later one
  // must take the new bundle. B must give the model's outcome of one bundle in
  // result, strobe, record and CIR taps 0 to 5, never a mix. Noise cycles
  // between A's strobe and B's segment place B's start. B's segment begins
  // STAGED_LEAD cycles before its start, which covers the correlator window,
  // so the samples ahead of it do not change B's outcome.
  localparam int STAGED_FIRST  = -2;
  localparam int STAGED_LAST   = 3;
  localparam int STAGED_TAPS   = 6;
  localparam int STAGED_LEAD   = 90;
  localparam int OUTCOME_NONE  = 0;
  localparam int OUTCOME_OLD   = 1;
  localparam int OUTCOME_NEW   = 2;
  localparam int OUTCOME_DROP  = 3;

  bit          staged_watch;
  int          staged_edge;
  bit          staged_valid_before;
  int          staged_strobes[$];
  int          staged_record_edges[$];
  logic [63:0] staged_records[$];

  always @(posedge clk_sample) begin : staged_monitor
    staged_edge++;
    if (staged_watch) begin
      if (sfd_strobe === 1'b1)
        staged_strobes.push_back(staged_edge);
      if (ts_valid === 1'b1 && !staged_valid_before) begin
        staged_record_edges.push_back(staged_edge);
        staged_records.push_back(ts_record);
      end
    end
    staged_valid_before = (ts_valid === 1'b1);
  end

  typedef struct {
    line_t       lines[$];
    frame_t      frame;
    int          start_line;
    logic [12:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] taps[STAGED_TAPS];
  } staged_part_t;

  function automatic staged_part_t staged_part();
    staged_part_t part;
    part.lines     = stream;
    part.frame     = frames[0];
    part.addresses = register_address;
    part.values    = register_value;
    part.start_line = -1;
    foreach (stream[i])
      if (stream[i].valid && stream[i].start) begin
        part.start_line = i;
        break;
      end
    for (int t = 0; t < STAGED_TAPS; t++)
      part.taps[t] = frames[0].cir_base >= 0 ? expected_tap(0, t) : 'x;
    return part;
  endfunction

  task automatic write_bundle(input staged_part_t part);
    bus_acquire();
    bus.delete();
    foreach (part.addresses[i])
      bus.push_back(transfer(1'b1, part.addresses[i], part.values[i], OKAY));
    bus_run(1'b0);
    bus_release();
  endtask

  // Drives the lines and returns the cycle of the first one
  task automatic staged_drive(input line_t lines[$], input int count, output int first_cycle);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_sample);
      if (i == 0)
        first_cycle = staged_edge + 1;
      fe_valid      = lines[i].valid;
      fe_start      = lines[i].start;
      fe_code_index = lines[i].code_index;
      fe_sample     = lines[i].sample;
      tb_time       = lines[i].timebase;
    end
  endtask

  task automatic staged_noise(input int count, input logic [4:0] code_index);
    line_t noise[$];
    int    first_cycle;
    repeat (count)
      noise.push_back({1'b1, 1'b0, code_index, 48'({$urandom, $urandom}), 40'h0});
    if (count > 0)
      staged_drive(noise, count, first_cycle);
  endtask

  function automatic logic [63:0] numbered(input logic [63:0] record, input int number);
    record[47:40] = 8'(number);
    return record;
  endfunction

  task automatic run_staged_config();
    staged_part_t a;
    staged_part_t b_old;
    staged_part_t b_new;
    int           a_cut;
    int           b_skip;
    line_t        b_lines[$];
    int           a_first;
    int           b_first;
    int           record_at;
    int           frame_count = 0;
    int           filler;
    int           copied_at;
    int           outcome;
    int           offset_seen[$];
    logic [31:0]  status;
    logic [31:0]  taps[STAGED_TAPS];
    bit           error;
    bit           aborted;
    string        what;
    string        chosen;

    load_case("staged_a");
    a = staged_part();
    load_case("staged_b_old");
    b_old = staged_part();
    load_case("staged_b_new");
    b_new = staged_part();
    a_cut  = a.frame.strobe + 1;
    b_skip = b_new.start_line - STAGED_LEAD;
    b_lines = b_new.lines[b_skip:$];

    reset_both();
    write_bundle(a);
    wait_config();
    repeat (4)
      @(posedge clk_sample);
    sample_judged = 1'b0;
    manual_inputs = 1'b1;
    staged_watch  = 1'b1;

    // A alone gives its record edge
    staged_strobes.delete();
    staged_record_edges.delete();
    staged_records.delete();
    staged_drive(a.lines, a_cut, a_first);
    staged_noise(300, a.lines[0].code_index);
    drive_idle();
    frame_count++;
    if (staged_record_edges.size() != 1 || staged_strobes.size() != 1) begin
      fail($sformatf("staged A alone: %0d strobes and %0d records, expected one each", staged_strobes.size(),
                     staged_record_edges.size()));
      return;
    end
    record_at = staged_record_edges[0] - a_first;
    if (staged_strobes[0] - a_first != a.frame.strobe)
      fail($sformatf("staged A alone: strobe in cycle %0d, expected %0d", staged_strobes[0] - a_first, a.frame.strobe));
    if (staged_records[0] !== numbered(a.frame.record, frame_count))
      fail($sformatf("staged A alone: record %h, expected %h", staged_records[0], numbered(a.frame.record, frame_count)));
    note($sformatf("staged A: strobe in cycle %0d, ts_valid rises in cycle %0d", a.frame.strobe, record_at));

    for (int offset = STAGED_FIRST; offset <= STAGED_LAST; offset++) begin
      int a_number;
      int b_number;
      int b_strobes[$];
      int b_records[$];
      bit match_old;
      bit match_new;
      bit match_drop;
      what = $sformatf("staged B start %0d cycles from A's ts_valid", offset);
      b_strobes.delete();
      b_records.delete();

      write_bundle(a);
      wait_config();
      ahb_write(ADDR_STATUS, STICKY_BITS);
      staged_strobes.delete();
      staged_record_edges.delete();
      staged_records.delete();
      filler    = record_at + offset - STAGED_LEAD - a_cut;
      copied_at = -1;
      fork
        begin
          staged_drive(a.lines, a_cut, a_first);
          staged_noise(filler, a.lines[0].code_index);
          staged_drive(b_lines, b_lines.size(), b_first);
          drive_idle();
        end
        begin
          repeat (300)
            @(posedge clk_sample);
          write_bundle(b_new);
          wait_config();
          copied_at = staged_edge;
        end
      join
      repeat (40)
        @(posedge clk_sample);

      // A's strobe and record
      a_number = ++frame_count;
      if (copied_at < 0 || copied_at - a_first >= a.frame.strobe)
        fail($sformatf("%s: new bundle copied in cycle %0d, after A's strobe in %0d", what, copied_at - a_first,
                       a.frame.strobe));
      if (staged_strobes.size() == 0 || staged_strobes[0] - a_first != a.frame.strobe)
        fail($sformatf("%s: A's strobe missing or moved", what));
      if (staged_record_edges.size() == 0 || staged_record_edges[0] - a_first != record_at ||
          staged_records[0] !== numbered(a.frame.record, a_number))
        fail($sformatf("%s: A's record missing, moved or wrong", what));
      if (b_first + STAGED_LEAD - (a_first + record_at) != offset)
        fail($sformatf("%s: B started %0d cycles from A's ts_valid", what, b_first + STAGED_LEAD - (a_first + record_at)));
      for (int i = 1; i < staged_strobes.size(); i++)
        b_strobes.push_back(staged_strobes[i] - b_first + b_skip);
      for (int i = 1; i < staged_records.size(); i++)
        b_records.push_back(i);

      ahb_read(ADDR_STATUS, status);
      for (int t = 0; t < STAGED_TAPS; t++)
        ahb_access(1'b0, ADDR_CIR + 13'(4 * t), 32'h0, OKAY, taps[t], error, aborted);

      // old bundle: the model's outcome of B on the old code
      b_number  = a_number + 1;
      match_old = status[6:4] == 3'(b_old.frame.result) && status[23:16] == 8'(b_number) && status[10:8] == 3'b000 &&
                  b_strobes.size() == (b_old.frame.strobe >= 0) && b_records.size() == b_old.frame.has_record &&
                  (b_old.frame.strobe < 0 || b_strobes[0] == b_old.frame.strobe) &&
                  (!b_old.frame.has_record || staged_records[b_records[0]] === numbered(b_old.frame.record, b_number));
      match_new = status[6:4] == 3'(b_new.frame.result) && status[23:16] == 8'(b_number) && status[10:8] == 3'b000 &&
                  b_strobes.size() == (b_new.frame.strobe >= 0) && b_records.size() == b_new.frame.has_record &&
                  (b_new.frame.strobe < 0 || b_strobes[0] == b_new.frame.strobe) &&
                  (!b_new.frame.has_record || staged_records[b_records[0]] === numbered(b_new.frame.record, b_number));
      match_drop = status[6:4] == 3'(RESULT_RECORD) && status[23:16] == 8'(a_number) && status[10:8] == 3'b010 &&
                   b_strobes.size() == 0 && b_records.size() == 0;
      for (int t = 0; t < STAGED_TAPS; t++) begin
        logic [31:0] a_tap = a.taps[t];
        match_old  &= taps[t] === (b_old.frame.has_record ? b_old.taps[t] : a_tap);
        match_new  &= taps[t] === (b_new.frame.has_record ? b_new.taps[t] : a_tap);
        match_drop &= taps[t] === a_tap;
      end
      outcome = match_new ? OUTCOME_NEW : match_old ? OUTCOME_OLD : match_drop ? OUTCOME_DROP : OUTCOME_NONE;
      if (outcome != OUTCOME_DROP)
        frame_count = b_number;
      else
        frame_count = a_number;
      case (outcome)
        OUTCOME_NEW:  chosen = "new bundle";
        OUTCOME_OLD:  chosen = "old bundle";
        OUTCOME_DROP: chosen = "ignored with START_DURING_FRAME";
        default:      chosen = "no model outcome";
      endcase
      note($sformatf("%s: %s (STATUS 0x%08h, B strobes %0d, B records %0d)", what, chosen, status, b_strobes.size(),
                     b_records.size()));
      if (outcome == OUTCOME_NONE) begin
        fail($sformatf("%s: matches neither bundle's outcome, STATUS 0x%08h, CIR[0] %h", what, status, taps[0]));
        if (b_strobes.size() > 0)
          note($sformatf("%s: B strobe in cycle %0d, new bundle's in %0d", what, b_strobes[0], b_new.frame.strobe));
        if (b_records.size() > 0)
          note($sformatf("%s: B record %h, new bundle's %h", what, staged_records[b_records[0]],
                         numbered(b_new.frame.record, b_number)));
        for (int t = 0; t < STAGED_TAPS; t++)
          note($sformatf("%s: CIR[%0d] %h, new bundle's %h, A's %h", what, t, taps[t], b_new.taps[t], a.taps[t]));
      end
      else if (outcome == OUTCOME_DROP && offset >= 0)
        fail($sformatf("%s: start ignored, a frame must start", what));
      else if (outcome == OUTCOME_OLD && offset >= 1)
        fail($sformatf("%s: frame used the old bundle", what));
    end
    staged_watch  = 1'b0;
    manual_inputs = 1'b0;
    sample_judged = 1'b1;
    write_bundle(a);
    wait_config();
  endtask

  // ==========================================================================
  // CIR read waiting at a frame end
  // ==========================================================================
  // A CIR read that waits at a frame end must be served before a later frame
  // can hold it back, and it returns the host page that the end left. Frames A
  // and B come from the case read_end, and each B segment begins STAGED_LEAD
  // cycles before its start. The next start is placed three ways: B from three
  // cycles before A's ts_valid rise to one after it, three B frames each
  // started a cycle before the previous frame's ts_valid rise under a
  // FRAME_LIMIT just above their strobes, and B 1 to 17 cycles after the C_0
  // cycle of a start on the noise ahead of it. The generator checks that seed 0
  // of that start fails at every offset.
  //
  // Section 13.3 gives the two crossings and the bank read 12 hclk cycles, and
  // a read that waits at the end has made its request crossing already. The
  // bench allows READ_END_HCLK from the end, the length of an idle read (at
  // most 15 wait cycles and the data cycle), so a read served at the end passes
  // with room and one held by a frame fails by hundreds of cycles. A frame with
  // a record ends at the edge that raises ts_valid, and the count starts an
  // edge later, where ts_valid is seen. A false start has ended by the C_0
  // cycle + 16, because a start in the next cycle must be taken (section 7.1),
  // so its count starts at that edge.
  localparam string READ_END_CASE     = "read_end";
  localparam int    READ_END_HCLK     = 16;
  localparam int    SEED_CLOSE_CYCLE  = 84;
  localparam int    FREE_AFTER_CLOSE  = 16;
  localparam int    READ_BEFORE_CLOSE = 30;
  localparam int    SEARCH_TAIL       = 300;
  localparam int    FRAME_A           = 0;
  localparam int    FRAME_B           = 1;

  int          end_edge;
  bit          end_watch;
  bit          end_valid_before;
  int          end_starts[$];
  realtime     end_start_times[$];
  int          end_strobes[$];
  int          end_record_edges[$];
  realtime     end_record_times[$];
  logic [63:0] end_records[$];

  always @(posedge clk_sample) begin : read_end_monitor
    end_edge++;
    if (end_watch) begin
      if (fe_valid === 1'b1 && fe_start === 1'b1) begin
        end_starts.push_back(end_edge);
        end_start_times.push_back($realtime);
      end
      if (sfd_strobe === 1'b1)
        end_strobes.push_back(end_edge);
      if (ts_valid === 1'b1 && !end_valid_before) begin
        end_record_edges.push_back(end_edge);
        end_record_times.push_back($realtime);
        end_records.push_back(ts_record);
      end
    end
    end_valid_before = (ts_valid === 1'b1);
  end

  line_t       end_plan[$];
  int          end_a_start;
  int          end_b_start;
  int          end_a_strobe;
  int          end_b_strobe;
  int          end_a_record;
  int          end_b_record;
  int          end_tap;
  int          end_frames;
  int          end_page;
  int          end_page_number;
  int          end_idle_waits;
  int          end_limit;
  int          end_reads;
  string       end_held;
  logic [4:0]  end_code;

  // Each trial reads the next spot tap.
  function automatic void end_clear();
    end_tap = spot_tap[end_reads % SPOT_TAPS];
    end_reads++;
    end_plan.delete();
    end_starts.delete();
    end_start_times.delete();
    end_strobes.delete();
    end_record_edges.delete();
    end_record_times.delete();
    end_records.delete();
  endfunction

  function automatic void end_noise(input int count);
    repeat (count)
      end_plan.push_back({1'b1, 1'b0, end_code, 48'({$urandom, $urandom}), 40'h0});
  endfunction

  // Stream lines first to last, with a start added on line extra_start
  function automatic void end_lines(input int first, input int last, input int extra_start);
    line_t line;
    for (int i = first; i <= last; i++) begin
      line = stream[i];
      if (i == extra_start)
        line.start = 1'b1;
      end_plan.push_back(line);
    end
  endfunction

  function automatic bit same_record(input logic [63:0] seen, input int index);
    return seen === numbered(frames[index].record, seen[47:40]);
  endfunction

  task automatic end_read(input int issue_edge, output logic [31:0] data, output realtime done_at, output int waits);
    wait (end_edge >= issue_edge);
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b0, ADDR_CIR + 13'(4 * end_tap), 32'h0, OKAY));
    bus_run(1'b0);
    data    = bus[0].rdata;
    done_at = bus[0].done_at;
    waits   = bus[0].waits;
    bus_release();
  endtask

  function automatic void end_judge(input string what, input logic [31:0] data, input realtime done_at, input int waits,
                                    input realtime end_at, input string end_name);
    real after = (done_at - end_at) / HCLK_PERIOD_NS;
    int  other = end_page == FRAME_A ? FRAME_B : FRAME_A;
    int  bound = int'(0.601 * (16.0 * end_limit + 256.0)) + 12;
    note($sformatf("%s: read waited %0d hclk cycles, ended %0.1f hclk cycles after %s", what, waits, after, end_name));
    if (end_limit > 0 && waits > bound)
      fail($sformatf("%s: CIR read waited %0d hclk cycles, at most %0d with FRAME_LIMIT %0d", what, waits, bound,
                     end_limit));
    if (after > READ_END_HCLK) begin
      fail($sformatf("%s: CIR read ended %0.1f hclk cycles after %s (%0d wait states), at most %0d allowed", what,
                     after, end_name, waits, READ_END_HCLK));
      end_held = {end_held, "\n  ", what};
    end
    if (data !== expected_tap(end_page, end_tap))
      fail($sformatf("%s: CIR[%0d] reads %h, expected %h of frame %0d (%h in the other frame's page)", what, end_tap,
                     data, expected_tap(end_page, end_tap), end_page_number, expected_tap(other, end_tap)));
  endfunction

  // STATUS after a trial, then an idle read of the host page
  task automatic end_after(input int number, input int result, input bit during, input string what);
    logic [31:0] status;
    logic [31:0] data;
    int          waits;
    ahb_read(ADDR_STATUS, status);
    if (status[23:16] !== 8'(number) || status[6:4] !== 3'(result) || status[BIT_START_DURING] !== during ||
        status[BIT_OVERRUN] || status[BIT_GAP] || !status[BIT_CIR_VALID] || status[31:24] !== 8'(end_page_number))
      fail($sformatf("%s: STATUS 0x%08h, expected frame %0d with result %0d, START_DURING_FRAME %0d, host page %0d",
                     what, status, number, result, during, end_page_number));
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b0, ADDR_CIR + 13'(4 * end_tap), 32'h0, OKAY));
    bus_run(1'b0);
    data  = bus[0].rdata;
    waits = bus[0].waits;
    bus_release();
    if (waits > end_idle_waits)
      end_idle_waits = waits;
    if (data !== expected_tap(end_page, end_tap))
      fail($sformatf("%s: idle CIR[%0d] reads %h, expected %h of frame %0d", what, end_tap, data,
                     expected_tap(end_page, end_tap), end_page_number));
  endtask

  // A alone, with the read issued after its strobe
  task automatic end_alone(input string what);
    logic [31:0] data;
    realtime     done_at;
    int          waits;
    int          unused;
    end_clear();
    end_lines(0, frames[FRAME_A].strobe, -1);
    end_noise(SEARCH_TAIL);
    ahb_write(ADDR_STATUS, STICKY_BITS);
    fork
      staged_drive(end_plan, end_plan.size(), unused);
      begin
        wait (end_strobes.size() > 0);
        end_read(end_strobes[0] + 1, data, done_at, waits);
      end
    join
    drive_idle();
    end_frames++;
    if (end_strobes.size() != 1 || end_records.size() != 1 || end_starts.size() != 1) begin
      fail($sformatf("%s: %0d strobes and %0d records, one each expected", what, end_strobes.size(), end_records.size()));
      return;
    end
    if (end_strobes[0] - end_starts[0] != end_a_strobe || end_records[0] !== numbered(frames[FRAME_A].record, end_frames))
      fail($sformatf("%s: strobe at start + %0d, record %h, expected start + %0d and %h", what,
                     end_strobes[0] - end_starts[0], end_records[0], end_a_strobe,
                     numbered(frames[FRAME_A].record, end_frames)));
    end_a_record    = end_record_edges[0] - end_starts[0];
    end_page        = FRAME_A;
    end_page_number = end_frames;
    end_judge(what, data, done_at, waits, end_record_times[0], "A's ts_valid rise");
    end_after(end_frames, RESULT_RECORD, 1'b0, what);
  endtask

  // A, then one B per offset: the first from A's ts_valid rise, each further
  // one from the previous B's start and ts_valid rise. The first must_skip B
  // starts must be ignored and the last must_take taken; the rest are free.
  task automatic end_chain(input int offsets[$], input int must_skip, input int must_take, input string what);
    logic [31:0] data;
    realtime     done_at;
    int          waits;
    int          start;
    int          skipped = 0;
    int          taken   = 0;
    int          unused;
    bit          started;

    end_clear();
    end_lines(0, frames[FRAME_A].strobe, -1);
    for (int k = 0; k < offsets.size(); k++) begin
      start = k == 0 ? end_a_start + end_a_record + offsets[0] : start + end_b_record + offsets[k];
      if (start - STAGED_LEAD < end_plan.size()) begin
        fail($sformatf("%s: B %0d cannot start at offset %0d", what, k + 1, offsets[k]));
        return;
      end
      end_noise(start - STAGED_LEAD - end_plan.size());
      end_lines(end_b_start - STAGED_LEAD, frames[FRAME_B].strobe, -1);
    end
    end_noise(SEARCH_TAIL);
    ahb_write(ADDR_STATUS, STICKY_BITS);
    fork
      staged_drive(end_plan, end_plan.size(), unused);
      begin
        wait (end_strobes.size() > 0);
        end_read(end_strobes[0] + 1, data, done_at, waits);
      end
    join
    drive_idle();

    // A's strobe and record
    end_frames++;
    if (end_starts.size() != offsets.size() + 1 || end_strobes.size() == 0 || end_records.size() == 0 ||
        end_strobes[0] - end_starts[0] != end_a_strobe || end_records[0] !== numbered(frames[FRAME_A].record, end_frames) ||
        end_record_edges[0] - end_starts[0] != end_a_record) begin
      fail($sformatf("%s: A's strobe or record missing, moved or wrong", what));
      return;
    end
    end_page        = FRAME_A;
    end_page_number = end_frames;
    end_judge(what, data, done_at, waits, end_record_times[0], "A's ts_valid rise");

    // each B by its strobe
    for (int k = 1; k <= offsets.size(); k++) begin
      started = 1'b0;
      foreach (end_strobes[i])
        if (end_strobes[i] - end_starts[k] == end_b_strobe)
          started = 1'b1;
      if (started) begin
        end_frames++;
        taken++;
        end_page        = FRAME_B;
        end_page_number = end_frames;
        if (end_b_record < 0 && taken < end_record_edges.size())
          end_b_record = end_record_edges[taken] - end_starts[k];
      end else begin
        skipped++;
      end
      if (k <= must_skip && started)
        fail($sformatf("%s: B %0d started %0d cycles before the previous ts_valid rise", what, k, -offsets[k - 1]));
      if (k > offsets.size() - must_take && !started)
        fail($sformatf("%s: B %0d ignored, a frame must start", what, k));
    end
    if (end_strobes.size() != 1 + taken || end_records.size() != 1 + taken)
      fail($sformatf("%s: %0d strobes and %0d records for %0d frames", what, end_strobes.size(), end_records.size(),
                     1 + taken));
    for (int i = 1; i < end_records.size(); i++)
      if (!same_record(end_records[i], FRAME_B))
        fail($sformatf("%s: record %h, expected B's %h", what, end_records[i], frames[FRAME_B].record));
    note($sformatf("%s: %0d B frames started, %0d ignored", what, taken, skipped));
    end_after(end_frames, RESULT_RECORD, skipped > 0, what);
  endtask

  // A start on noise, its C_0 in cycle start + 84, and B offset cycles after that
  task automatic end_false_start(input int offset, input string what);
    logic [31:0] data;
    logic [31:0] status;
    realtime     done_at;
    int          waits;
    int          unused;
    int          noise_number;
    int          noise_start = end_b_start - SEED_CLOSE_CYCLE - offset;
    bit          started;
    realtime     end_at;

    end_clear();
    end_lines(noise_start - STAGED_LEAD, frames[FRAME_B].strobe, noise_start);
    end_noise(SEARCH_TAIL);
    ahb_write(ADDR_STATUS, STICKY_BITS);
    noise_number = end_frames + 1;
    fork
      staged_drive(end_plan, end_plan.size(), unused);
      begin
        wait (end_starts.size() > 0);
        end_read(end_starts[0] + SEED_CLOSE_CYCLE - READ_BEFORE_CLOSE, data, done_at, waits);
        for (int i = 0; i < 100; i++) begin
          ahb_read(ADDR_STATUS, status);
          if (status[BIT_FRAME_DONE])
            break;
        end
        if (status[23:16] === 8'(noise_number) && status[6:4] !== 3'(RESULT_FALSE_START))
          fail($sformatf("%s: STATUS 0x%08h, FALSE_START of frame %0d expected", what, status, noise_number));
      end
    join
    drive_idle();
    end_frames++;
    end_at = end_start_times[0] + (SEED_CLOSE_CYCLE + FREE_AFTER_CLOSE) * sample_period_ns;
    end_judge(what, data, done_at, waits, end_at, "C_0 + 16");

    started = end_strobes.size() > 0 && end_strobes[0] - end_starts[1] == end_b_strobe;
    note($sformatf("%s: B %s", what, started ? "started" : "ignored"));
    if (!started && offset > FREE_AFTER_CLOSE)
      fail($sformatf("%s: B ignored, a frame must start", what));
    if (end_strobes.size() != started || end_records.size() != started ||
        (started && !same_record(end_records[0], FRAME_B)))
      fail($sformatf("%s: %0d strobes and %0d records, B's outcome or none expected", what, end_strobes.size(),
                     end_records.size()));
    if (started) begin
      end_frames++;
      end_page        = FRAME_B;
      end_page_number = end_frames;
      end_after(end_frames, RESULT_RECORD, 1'b0, what);
    end else begin
      end_after(end_frames, RESULT_FALSE_START, 1'b1, what);
    end
  endtask

  task automatic run_read_at_end();
    load_case(READ_END_CASE);
    end_a_start  = -1;
    end_b_start  = -1;
    end_b_record = -1;
    foreach (stream[i])
      if (stream[i].valid && stream[i].start) begin
        if (end_a_start < 0)
          end_a_start = i;
        else
          end_b_start = i;
      end
    end_a_strobe = frames[FRAME_A].strobe - end_a_start;
    end_b_strobe = frames[FRAME_B].strobe - end_b_start;
    end_code     = stream[end_a_start].code_index;
    foreach (spot_tap[i])
      if (expected_tap(FRAME_A, spot_tap[i]) === expected_tap(FRAME_B, spot_tap[i]))
        fail($sformatf("%s: CIR[%0d] does not tell A's page from B's", READ_END_CASE, spot_tap[i]));

    reset_both();
    write_case_registers();
    wait_config();
    repeat (4)
      @(posedge clk_sample);
    sample_judged = 1'b0;
    manual_inputs = 1'b1;
    end_watch     = 1'b1;

    end_alone("A alone");
    note($sformatf("A: strobe in cycle start + %0d, ts_valid rises in cycle start + %0d", end_a_strobe, end_a_record));

    for (int offset = -3; offset <= 1; offset++)
      end_chain('{offset}, offset < -2, offset >= 0, $sformatf("B start %0d cycles from A's ts_valid", offset));
    if (end_b_record < 0) begin
      fail("no B frame started, so its ts_valid rise is unknown");
      return;
    end
    note($sformatf("B: strobe in cycle start + %0d, ts_valid rises in cycle start + %0d", end_b_strobe, end_b_record));

    // the wait formula of section 13.3 judges the chain as well
    end_limit = (end_a_strobe > end_b_strobe ? end_a_strobe : end_b_strobe) / 16 + 1;
    ahb_write(ADDR_FRAME_LIMIT, 32'(end_limit));
    wait_config();
    end_chain('{-1, -1, -1}, 0, 0, $sformatf("FRAME_LIMIT %0d, three B starts each a cycle before ts_valid", end_limit));
    end_limit = 0;
    ahb_write(ADDR_FRAME_LIMIT, case_register(ADDR_FRAME_LIMIT));
    wait_config();

    end_alone("A before the false starts");
    for (int offset = 1; offset <= FREE_AFTER_CLOSE + 1; offset++)
      end_false_start(offset, $sformatf("B start %0d cycles after a false start's C_0", offset));

    note($sformatf("idle CIR reads waited at most %0d hclk cycles", end_idle_waits));
    if (end_held == "")
      note($sformatf("all %0d waiting reads ended within %0d hclk cycles of their frame end", end_reads, READ_END_HCLK));
    else
      note($sformatf("reads held past their frame end:%s", end_held));
    end_watch     = 1'b0;
    manual_inputs = 1'b0;
    sample_judged = 1'b1;
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  task automatic check_all_registers(input string what);
    for (int i = 1; i < 16; i++)
      if (is_writable(13'(4 * i)))
        expect_register(13'(4 * i), shadow[i], what);
    expect_register(ADDR_ID, ID_VALUE, what);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, value, mask));
  endtask

  task automatic directed_timeout(input bit gap, input bit second_start, output bit active_seen);
    logic [31:0] status;
    int          cycles = 16 * shadow[ADDR_FRAME_LIMIT >> 2];
    active_seen = 1'b0;
    fork
      begin
        sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
        if (gap)
          sample_cycles(10, 1'b0);
        if (second_start)
          sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
        sample_cycles(cycles + 40, 1'b0);
      end
      begin
        for (int i = 0; i < 12; i++) begin
          ahb_read(ADDR_STATUS, status);
          if (status[BIT_FRAME_ACTIVE])
            active_seen = 1'b1;
        end
      end
    join
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status_before;
    logic [31:0] status;
    bit          error;
    bit          aborted;
    bit          active_seen;
    logic [12:0] unmapped [12] = '{13'h054, 13'h058, 13'h07C, 13'h0FC, 13'h100, 13'h400,
                                   13'h800, 13'hFFC, 13'h17F0, 13'h17F4, 13'h1800, 13'h1FFC};
    logic [31:0] patterns [3]  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5};

    // transfers presented during hresetn are not accepted
    manual_inputs = 1'b1;
    fork
      sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (2)
          @(negedge hclk);
        hsel   = 1'b1;
        haddr  = ADDR_CODE_INDEX;
        htrans = 2'b10;
        hwrite = 1'b1;
        hwdata = 32'h5;
        repeat (3)
          @(negedge hclk);
        haddr  = ADDR_CTRL;
        hwdata = 32'h1;
        @(negedge hclk);
        hresetn = 1'b1;
        bus_idle();
        shadow_reset();
      end
    join
    manual_inputs = 1'b0;
    expect_status(32'h1, 32'h1, "STATUS right after hresetn");
    wait_config();
    check_all_registers("reset values");
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after reset and the first copy");

    // read and write
    for (int i = 1; i < 16; i++) begin
      logic [12:0] address = 13'(4 * i);
      if (!is_writable(address))
        continue;
      foreach (patterns[p]) begin
        ahb_write(address, patterns[p]);
        expect_register(address, patterns[p] & register_mask(address), "read back");
      end
    end
    ahb_write(ADDR_CTRL, 32'h0);
    wait_config();
    check_all_registers("after read and write");

    // byte lanes and size are ignored
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b1, ADDR_CODE0 + 13'h0B, 32'h1234_5678, OKAY));
    bus[0].size = 3'b000;
    bus.push_back(transfer(1'b0, ADDR_CODE0 + 13'h0A, 32'h0, OKAY));
    bus[1].size = 3'b001;
    bus_run(1'b0);
    if (bus[1].rdata !== 32'h1234_5678)
      fail($sformatf("CODE2 through a byte address reads 0x%08h, expected 0x12345678", bus[1].rdata));
    bus_release();
    expect_register(ADDR_CODE0 + 13'h08, 32'h1234_5678, "CODE2 word");

    // read-only registers ignore writes
    for (logic [12:0] address = ADDR_TS_LO; address <= ADDR_NOISE_FLOOR; address += 4) begin
      ahb_read(address, status_before);
      ahb_write(address, 32'hFFFF_FFFF);
      expect_register(address, status_before, "read-only register after a write");
    end
    ahb_write(ADDR_ID, 32'h0);
    wait_config();
    ahb_read(ADDR_STATUS, status_before);
    ahb_write(ADDR_STATUS, 32'hFFFF_F0FF);
    expect_register(ADDR_STATUS, status_before, "STATUS after writing its read-only bits");

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address");
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address after a write");
    end
    check_all_registers("after unmapped writes");

    // transfers that must not be taken
    @(negedge hclk);
    hsel   = 1'b0;
    haddr  = ADDR_SEED_CFG;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'h77;
    hsel   = 1'b1;
    htrans = 2'b00;
    @(negedge hclk);
    htrans = 2'b01;
    @(negedge hclk);
    htrans        = 2'b10;
    hready_forced = 1'b1;
    repeat (3)
      @(negedge hclk);
    htrans = 2'b00;
    hsel   = 1'b0;
    @(negedge hclk);
    hready_forced = 1'b0;
    bus_idle();
    check_all_registers("after unselected, IDLE, BUSY and stalled transfers");

    // warm-up and ignored starts
    ahb_write(ADDR_FRAME_LIMIT, 32'h4);
    wait_config();
    manual_inputs = 1'b1;
    sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
    frame_offset = 0;
    wait_config();
    ahb_write(ADDR_STATUS, STICKY_BITS);
    sample_cycles(40, 1'b1);
    sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
    sample_cycles(60, 1'b1);
    sample_cycle(1'b0, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
    sample_cycles(20, 1'b0);
    expect_status(32'hFFFF_0FFF, 32'h0, "fe_start in warm-up and with fe_valid low");

    // time-out with a gap and a start during the frame
    directed_timeout(1'b1, 1'b1, active_seen);
    if (!active_seen)
      fail("FRAME_ACTIVE never read 1 during a frame");
    expect_status(32'hFFFF_0FFC, 32'h0001_0E30, "time-out frame with GAP and START_DURING_FRAME");

    // W1C
    ahb_write(ADDR_STATUS, 32'h0);
    expect_status(32'h0000_0F00, 32'h0000_0E00, "STATUS after writing zeros");
    ahb_write(ADDR_STATUS, 32'h0000_0200);
    expect_status(32'h0000_0F00, 32'h0000_0C00, "STATUS after clearing START_DURING_FRAME");
    ahb_write(ADDR_STATUS, 32'h0000_0800);
    expect_status(32'h0000_0F00, 32'h0000_0400, "STATUS after clearing FRAME_DONE");
    ahb_write(ADDR_STATUS, 32'h0000_0400);
    expect_status(32'hFFFF_0FFC, 32'h0001_0030, "STATUS after clearing GAP");

    // code mismatch
    sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0] ^ 5'h3);
    sample_cycles(40, 1'b1);
    expect_status(32'hFFFF_0FFC, 32'h0002_0840, "code mismatch frame");
    ahb_write(ADDR_STATUS, STICKY_BITS);

    // status returns while the host reads STATUS in every cycle
    frame_offset = 2;
    for (int phase = 0; phase < 16; phase++) begin
      int number = (frame_offset + 1) & 8'hFF;
      fork
        begin
          repeat (phase)
            sample_cycle(1'b1, 1'b0, 5'h0);
          sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0] ^ 5'h3);
          sample_cycle(1'b1, 1'b0, 5'h0);
        end
        begin
          bus_acquire();
          bus.delete();
          for (int i = 0; i < 40; i++)
            bus.push_back(transfer(1'b0, ADDR_STATUS, 32'h0, OKAY));
          bus_run(1'b0);
          foreach (bus[i])
            if (bus[i].rdata[BIT_FRAME_DONE] && (bus[i].rdata[23:16] != 8'(number) || bus[i].rdata[6:4] != 3'd4)) begin
              fail($sformatf("STATUS read 0x%08h shows FRAME_DONE of frame %0d with another frame's LAST_FRAME/LAST_RESULT",
                             bus[i].rdata, number));
              break;
            end
          bus_release();
        end
      join
      frame_offset = number;
      expect_status(32'h00FF_0070, {8'h0, 8'(number), 16'h0040},
                    $sformatf("code mismatch %0d cycles into back-to-back STATUS reads", phase));
      ahb_write(ADDR_STATUS, STICKY_BITS);
    end
    ahb_write(ADDR_STATUS, STICKY_BITS);

    // status returns close together
    // The second and third code mismatches end while the first return is in flight, so the last one waits and is
    // sent on its own; STATUS must end on the last frame.
    for (int spacing = 1; spacing <= 4; spacing++) begin
      int number = (frame_offset + 3) & 8'hFF;
      sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0] ^ 5'h3);
      repeat (spacing - 1)
        sample_cycle(1'b1, 1'b0, 5'h0);
      sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0] ^ 5'h3);
      if (spacing > 2)
        sample_cycle(1'b1, 1'b0, 5'h0);
      sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0] ^ 5'h3);
      sample_cycles(40, 1'b1);
      frame_offset = number;
      expect_status(32'h00FF_0F70, {8'h0, 8'(number), 16'h0840},
                    $sformatf("three code mismatches %0d cycles apart", spacing));
      ahb_write(ADDR_STATUS, STICKY_BITS);
    end

    // sample domain in reset: CIR reads get ERROR, the copy waits
    fork
      sample_reset(80, 1'b0, 1'b0);
      begin
        repeat (12)
          @(posedge hclk);
        expect_status(32'h0000_0002, 32'h0000_0002, "SAMPLE_IN_RESET during a sample reset");
        ahb_access(1'b0, ADDR_CIR + 13'h10, 32'h0, ERROR, value, error, aborted);
        ahb_write(ADDR_SEED_CFG, 32'h33);
        expect_status(32'h0000_0003, 32'h0000_0003, "copy pending while the sample domain is in reset");
      end
    join
    frame_offset = 0;
    page_after_sample_reset();
    wait_config();
    expect_register(ADDR_SEED_CFG, 32'h33, "SEED_CFG written during a sample reset");
    sample_cycles(WARM_UP_CYCLES, 1'b1);

    // hclk reset while a CIR read waits for a frame
    ahb_write(ADDR_STATUS, STICKY_BITS);
    fork
      begin
        sample_cycle(1'b1, 1'b1, shadow[ADDR_CODE_INDEX >> 2][4:0]);
        sample_cycles(16 * 4 + 60, 1'b0);
      end
      begin
        repeat (4)
          @(posedge hclk);
        fork
          ahb_access(1'b0, ADDR_CIR + 13'h20, 32'h0, OKAY, value, error, aborted);
          begin
            repeat (10)
              @(posedge hclk);
            hclk_reset(HCLK_RESET_CYCLES, 1'b0);
          end
        join
        if (!aborted)
          fail("CIR read waiting for a frame was not dropped by hresetn");
      end
    join
    manual_inputs = 1'b0;
    wait_config();
    check_all_registers("after hresetn during a waiting read");
    expect_status(32'hFFFF_0FFC, 32'h0001_0C30, "status return of a frame across an hclk reset");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam string FOLLOW_CASE = "follow";

  int status_cycles_hclk;
  int copy_cycles_hclk;
  int read_cycles_hclk;

  function automatic int in_sample_cycles(input int hclk_cycles);
    return int'($ceil(hclk_cycles * HCLK_PERIOD_NS / sample_period_ns));
  endfunction

  // Replays the first frame of the follow-up case; it must give the model's record and status.
  task automatic follow_frame(input string what);
    int failures = errors;
    play(1, CIR_SPOT, 1'b1);
    if (errors != failures)
      note($sformatf("frame after %s did not match", what));
  endtask

  task automatic recover(input bit hclk_side, input bit sample_side);
    if (sample_side) begin
      frame_offset = 0;
      page_after_sample_reset();
    end
    if (hclk_side)
      write_case_registers();
    wait_config();
    expect_register(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX), "configuration after a reset");
  endtask

  task automatic random_start();
    int cycles = 20 + $urandom_range(0, 60);
    manual_inputs = 1'b1;
    fork
      repeat (cycles) begin
        @(negedge clk_sample);
        fe_valid      = 1'($urandom);
        fe_start      = 1'($urandom);
        fe_code_index = 5'($urandom);
        fe_sample     = 48'({$urandom, $urandom});
        tb_time       = 40'({$urandom, $urandom});
      end
      repeat (cycles) begin
        @(negedge hclk);
        hsel   = 1'($urandom);
        haddr  = 13'($urandom);
        htrans = 2'($urandom);
        hwrite = 1'($urandom);
        hsize  = 3'($urandom);
        hwdata = $urandom;
      end
    join
    bus_idle();
    hsize = 3'b010;
  endtask

  // Both resets together at minimum length, with an AHB access and an fe_start in their first cycles
  task automatic both_with_first_cycle();
    int code = case_register(ADDR_CODE_INDEX);
    manual_inputs = 1'b1;
    fork
      sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b1);
      begin
        hclk_reset(HCLK_RESET_CYCLES, 1'b0);
        first_access(ADDR_CODE_INDEX, 32'(code), 1'b1);
      end
    join
    manual_inputs = 1'b0;
  endtask

  task automatic inject_mid_frame(input bit hclk_side, input bit sample_side, input bit read_waiting);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    wait (playing);
    wait (sample_edge >= stream_base + frames[0].strobe - 400);
    host_abort = 1'b1;
    if (read_waiting)
      fork
        ahb_access(1'b0, ADDR_CIR + 13'h40, 32'h0, OKAY, data, error, aborted);
      join_none
    repeat (20)
      @(posedge hclk);
    manual_inputs = sample_side;
    fork
      if (sample_side)
        sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b1);
      if (hclk_side) begin
        hclk_reset(HCLK_RESET_CYCLES, 1'b0);
        first_access(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX), 1'b1);
      end else begin
        wait (rst_sample_n === 1'b0);
        wait (rst_sample_n === 1'b1);
        first_access(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX), 1'b0);
        ahb_access(1'b0, ADDR_CIR, 32'h0, EITHER, data, error, aborted);
      end
    join
    manual_inputs = 1'b0;
    if (read_waiting) begin
      wait (!bus_busy);
      if (!aborted)
        fail("CIR read waiting for a frame survived hresetn");
    end

    // the sample domain goes on with the frame, its status return comes after the hclk reset
    if (hclk_side && !sample_side) begin
      expect_status(32'hFFFF_0F78, 32'h0, "STATUS right after hresetn");
      host_abort    = 1'b0;
      status_strict = 1'b0;
      host_run();
      status_strict = 1'b1;
    end
  endtask

  task automatic mid_frame(input bit hclk_side, input bit sample_side, input bit read_waiting, input string what);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    fork
      play(1, CIR_SPOT, 1'b1);
      inject_mid_frame(hclk_side, sample_side, read_waiting);
    join
    recover(hclk_side, sample_side);
    follow_frame(what);
  endtask

  task automatic reset_while_held();
    ready_mode = READY_NEVER;
    fork
      play(1, CIR_NONE, 1'b0);
      begin
        wait (playing);
        wait (record_seen.size() > 0 && record_seen[0] >= 0);
        repeat (5)
          @(posedge clk_sample);
        hclk_reset(HCLK_RESET_CYCLES, 1'b0);
        repeat (10)
          @(posedge clk_sample);
        if (ts_valid !== 1'b1)
          fail("held record lost across an hclk reset");
      end
    join
    wait (record_seen.size() > 0 && record_seen[0] >= 0);
    repeat (20)
      @(posedge clk_sample);
    manual_inputs = 1'b1;
    sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
    manual_inputs = 1'b0;
    ready_mode = case_ready;
    recover(1'b1, 1'b1);
    follow_frame("a reset of a held record");
  endtask

  // A start with the previous CODE_INDEX must end at once as a code mismatch. Had the last copy been lost,
  // that index would still be active and the start would open a frame instead.
  task automatic config_probe(input bit warm_up, input string what);
    logic [31:0] status;
    logic [4:0]  stale = case_register(ADDR_CODE_INDEX)[4:0] ^ 5'h1;
    ahb_write(ADDR_STATUS, STICKY_BITS);
    manual_inputs = 1'b1;
    if (warm_up)
      sample_cycles(WARM_UP_CYCLES, 1'b1);
    sample_cycle(1'b1, 1'b1, stale);
    sample_cycles(4, 1'b1);
    manual_inputs = 1'b0;
    frame_offset = (frame_offset + 1) & 8'hFF;
    for (int i = 0; i < 60; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[BIT_FRAME_DONE])
        break;
    end
    if (status[6:4] != RESULT_CODE_MISMATCH || status[23:16] != 8'(frame_offset) || !status[BIT_FRAME_DONE])
      fail($sformatf("%s: STATUS 0x%08h, expected a code mismatch of frame %0d", what, status, frame_offset));
  endtask

  // The full model frame follows every FOLLOW_EVERY-th injection and the last of each loop.
  localparam int FOLLOW_EVERY = 16;

  int injections;

  // Before a probe, the warm-up after a sample reset runs while the copy is
  // made, since warm-up and configuration wait may overlap.
  task automatic after_injection(input bit hclk_side, input bit last, input string what);
    bit sample_side = !hclk_side;
    bit follow;
    injections++;
    follow = last || injections % FOLLOW_EVERY == 0;
    if (sample_side && !follow) begin
      manual_inputs = 1'b1;
      fork
        recover(hclk_side, sample_side);
        sample_cycles(WARM_UP_CYCLES, 1'b1);
      join
    end else begin
      recover(hclk_side, sample_side);
    end
    if (follow)
      follow_frame(what);
    else
      config_probe(1'b0, what);
  endtask

  task automatic measure_transfers();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     start_time;

    // configuration copy, from the write to CFG_PENDING low
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b1, ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX) ^ 32'h1, OKAY));
    for (int i = 0; i < 60; i++)
      bus.push_back(transfer(1'b0, ADDR_STATUS, 32'h0, OKAY));
    bus_run(1'b0);
    copy_cycles_hclk = 60;
    for (int i = 1; i <= 60; i++)
      if (!bus[i].rdata[BIT_CFG_PENDING]) begin
        copy_cycles_hclk = i;
        break;
      end
    bus_release();
    ahb_write(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX));
    wait_config();

    // CIR read of the host page
    start_time = $realtime;
    ahb_access(1'b0, ADDR_CIR + 13'h8, 32'h0, OKAY, data, error, aborted);
    read_cycles_hclk = int'(($realtime - start_time) / HCLK_PERIOD_NS);
    if (data !== expected_tap(cir_page_frame, 2))
      fail($sformatf("CIR[2] reads %h, expected %h", data, expected_tap(cir_page_frame, 2)));

    // status return of a code mismatch, from its start to FRAME_DONE
    ahb_write(ADDR_STATUS, STICKY_BITS);
    manual_inputs = 1'b1;
    fork
      begin
        sample_cycle(1'b1, 1'b1, case_register(ADDR_CODE_INDEX)[4:0] ^ 5'h1);
        sample_cycle(1'b0, 1'b0, 5'h0);
      end
      begin
        bus_acquire();
        bus.delete();
        for (int i = 0; i < 60; i++)
          bus.push_back(transfer(1'b0, ADDR_STATUS, 32'h0, OKAY));
        bus_run(1'b0);
        status_cycles_hclk = 60;
        for (int i = 0; i < 60; i++)
          if (bus[i].rdata[BIT_FRAME_DONE]) begin
            status_cycles_hclk = i + 1;
            break;
          end
        bus_release();
      end
    join
    manual_inputs = 1'b0;
    frame_offset = (frame_offset + 1) & 8'hFF;
    $display("transfer lengths in hclk cycles: copy %0d, CIR read %0d, status return %0d",
             copy_cycles_hclk, read_cycles_hclk, status_cycles_hclk);
  endtask

  task automatic copy_loop(input bit hclk_side);
    int span = hclk_side ? copy_cycles_hclk + 2 : in_sample_cycles(copy_cycles_hclk + 2);
    for (int offset = 0; offset <= span; offset++) begin
      ahb_write(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX) ^ 32'h1);
      wait_config();
      ahb_write(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX));
      if (hclk_side) begin
        repeat (offset)
          @(negedge hclk);
        hclk_reset(HCLK_RESET_CYCLES, 1'b1);
      end else begin
        manual_inputs = 1'b1;
        repeat (offset)
          @(negedge clk_sample);
        sample_reset(SAMPLE_RESET_CYCLES, 1'b1, 1'b0);
        manual_inputs = 1'b0;
      end
      after_injection(hclk_side, offset == span,
                      $sformatf("a %s reset %0d cycles into a configuration copy", hclk_side ? "hclk" : "sample", offset));
    end
  endtask

  task automatic status_loop(input bit hclk_side);
    logic [31:0] status;
    int          span = hclk_side ? status_cycles_hclk + 2 : in_sample_cycles(status_cycles_hclk + 2);
    for (int offset = 0; offset <= span; offset++) begin
      int number;
      logic [31:0] previous;
      ahb_write(ADDR_STATUS, STICKY_BITS);
      ahb_read(ADDR_STATUS, previous);
      number = (frame_offset + 1) & 8'hFF;
      manual_inputs = 1'b1;
      sample_cycle(1'b1, 1'b1, case_register(ADDR_CODE_INDEX)[4:0] ^ 5'h1);
      fork
        sample_cycle(1'b0, 1'b0, 5'h0);
        if (hclk_side) begin
          repeat (offset)
            @(negedge hclk);
          hclk_reset(HCLK_RESET_CYCLES, 1'b1);
        end else begin
          repeat (offset)
            @(negedge clk_sample);
          sample_reset(SAMPLE_RESET_CYCLES, 1'b1, 1'b0);
        end
      join
      manual_inputs = 1'b0;
      frame_offset = number;
      repeat (40)
        @(posedge hclk);
      ahb_read(ADDR_STATUS, status);
      if (hclk_side) begin
        if (!(status[23:16] == 8'(number) && status[6:4] == RESULT_CODE_MISMATCH) && (status & 32'hFFFF_0F78) != 0)
          fail($sformatf("STATUS 0x%08h after an hclk reset %0d cycles into a status return, expected reset values or frame %0d",
                         status, offset, number));
      end else if (!(status[23:16] == 8'(number) && status[6:4] == RESULT_CODE_MISMATCH) &&
                   (status[23:16] !== previous[23:16] || status[6:4] !== previous[6:4])) begin
        fail($sformatf("STATUS 0x%08h after a sample reset %0d cycles into the status return of frame %0d", status,
                       offset, number));
      end
      after_injection(hclk_side, offset == span,
                      $sformatf("a %s reset %0d cycles into a status return", hclk_side ? "hclk" : "sample", offset));
    end
  endtask

  task automatic read_loop(input bit hclk_side);
    int span = hclk_side ? read_cycles_hclk + 2 : in_sample_cycles(read_cycles_hclk + 2);
    for (int offset = 0; offset <= span; offset++) begin
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          tap   = (offset * 37 + 11) % TAPS;
      bit          known = cir_valid_model;
      fork
        ahb_access(1'b0, ADDR_CIR + 13'(4 * tap), 32'h0, hclk_side ? OKAY : EITHER, data, error, aborted);
        begin
          if (hclk_side) begin
            repeat (offset + 1)
              @(negedge hclk);
            hclk_reset(HCLK_RESET_CYCLES, 1'b1);
          end else begin
            @(negedge hclk);
            repeat (offset)
              @(negedge clk_sample);
            manual_inputs = 1'b1;
            sample_reset(SAMPLE_RESET_CYCLES, 1'b1, 1'b0);
            manual_inputs = 1'b0;
          end
        end
      join
      if (known && !aborted && !error && data !== expected_tap(cir_page_frame, tap))
        fail($sformatf("CIR[%0d] read across a %s reset %0d cycles in gave %h, expected %h", tap,
                       hclk_side ? "hclk" : "sample", offset, data, expected_tap(cir_page_frame, tap)));
      after_injection(hclk_side, offset == span,
                      $sformatf("a %s reset %0d cycles into a CIR read", hclk_side ? "hclk" : "sample", offset));
    end
  endtask

  task automatic run_resets();
    load_case(FOLLOW_CASE);
    ready_mode = case_ready;

    // random start, then both resets together
    random_start();
    both_with_first_cycle();
    write_case_registers();
    wait_config();
    page_after_sample_reset();
    follow_frame("both resets from a random state");

    // each reset alone and both together in mid-frame
    mid_frame(1'b0, 1'b1, 1'b0, "a sample reset in mid-frame");
    mid_frame(1'b1, 1'b0, 1'b1, "an hclk reset in mid-frame");
    mid_frame(1'b1, 1'b1, 1'b0, "both resets in mid-frame");

    // hclk reset alone while idle with an fe_start in its first cycle
    manual_inputs = 1'b1;
    fork
      hclk_reset(HCLK_RESET_CYCLES, 1'b0);
      begin
        wait (hresetn === 1'b0);
        wait (hresetn === 1'b1);
        fe_valid      = 1'b1;
        fe_start      = 1'b1;
        fe_code_index = case_register(ADDR_CODE_INDEX)[4:0];
        @(negedge clk_sample);
        fe_valid = 1'b0;
        fe_start = 1'b0;
      end
    join
    manual_inputs = 1'b0;
    first_access(ADDR_CODE_INDEX, case_register(ADDR_CODE_INDEX), 1'b0);
    recover(1'b1, 1'b0);
    follow_frame("an fe_start right after hresetn");

    // record held for ts_ready
    reset_while_held();

    // each cycle of the three crossings
    measure_transfers();
    copy_loop(1'b1);
    copy_loop(1'b0);
    read_loop(1'b1);
    read_loop(1'b0);
    status_loop(1'b1);
    status_loop(1'b0);
  endtask

  // ==========================================================================
  // Sample reset latency
  // ==========================================================================
  // Drives rst_sample_n low for the minimum length so that edge first_low is
  // the first to see it low. Every cycle of the reset and the release cycle
  // carry samples, and the first low cycle and the release cycle a start with
  // a stale code index, so a start taken wrongly shows as a code mismatch.
  task automatic latency_reset(input int first_low, input logic [4:0] stale);
    wait (sample_edge == first_low - 1);
    manual_inputs = 1'b1;
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    for (int i = 0; i <= SAMPLE_RESET_CYCLES; i++) begin
      if (i == SAMPLE_RESET_CYCLES)
        rst_sample_n = 1'b1;
      fe_valid      = 1'b1;
      fe_start      = (i == 0 || i == SAMPLE_RESET_CYCLES);
      fe_code_index = stale;
      fe_sample     = 48'({$urandom, $urandom});
      @(negedge clk_sample);
    end
    drive_idle();
    if (sample_reset_first != first_low)
      fail($sformatf("reset latency: rst_sample_n first seen low at edge %0d instead of %0d",
                     sample_reset_first, first_low));
  endtask

  // Outputs driven from each edge from first_low on; the latency is the
  // first edge whose ts_valid is 0, counted from first_low.
  task automatic latency_watch(input int first_low, output int latency, output bit strobe_first);
    latency      = -1;
    strobe_first = 1'b0;
    wait (sample_edge == first_low);
    for (int e = 0; e < 4; e++) begin
      @(posedge clk_sample);
      if (e == 0)
        strobe_first = (sfd_strobe === 1'b1);
      if (latency < 0 && ts_valid !== 1'b1)
        latency = e;
    end
  endtask

  task automatic run_reset_latency();
    logic [31:0] status;
    logic [4:0]  stale;
    int          first_low;
    int          latency;
    bit          strobe_first;
    int          strobe_edge;

    fresh_case(FOLLOW_CASE);
    page_after_sample_reset();
    stale = case_register(ADDR_CODE_INDEX)[4:0] ^ 5'h1;

    // record held for ts_ready
    ready_mode = READY_NEVER;
    play(1, CIR_NONE, 1'b0);
    if (ts_valid !== 1'b1)
      fail("reset latency: no record held for ts_ready");

    // the next frame's strobe is driven from the first low edge
    fork
      play(1, CIR_NONE, 1'b0);
      begin
        wait (playing);
        strobe_edge = stream_base + frames[0].strobe;
        first_low   = strobe_edge - RESET_LATENCY;
        fork
          latency_reset(first_low, stale);
          latency_watch(first_low, latency, strobe_first);
        join
      end
    join
    $display("reset latency %0d cycle(s), RESET_LATENCY %0d", latency, RESET_LATENCY);
    if (latency != RESET_LATENCY)
      fail($sformatf("reset latency: ts_valid held through %0d edges with rst_sample_n low, expected %0d",
                     latency, RESET_LATENCY));
    if (!strobe_first)
      fail("reset latency: sfd_strobe due from the first edge with rst_sample_n low did not come");
    note($sformatf("rst_sample_n low from edge %0d: sfd_strobe and the held record driven from it, reset values from edge %0d",
                   first_low, first_low + latency));

    // warm-up counts the sample of the release cycle and none before it
    page_after_sample_reset();
    ready_mode   = case_ready;
    frame_offset = 0;
    wait_config();
    ahb_write(ADDR_STATUS, STICKY_BITS);
    sample_cycles(WARM_UP_CYCLES - 2, 1'b1);
    sample_cycle(1'b1, 1'b1, stale);
    sample_cycle(1'b1, 1'b1, stale);
    sample_cycles(4, 1'b1);
    manual_inputs = 1'b0;
    status        = '0;
    for (int i = 0; i < 40 && !status[BIT_FRAME_DONE]; i++)
      ahb_read(ADDR_STATUS, status);
    if ((status & 32'h00FF_0F78) !== 32'h0001_0840)
      fail($sformatf("warm-up after a sample reset: STATUS 0x%08h, expected one code mismatch, frame 1, from the start in valid cycle %0d of the release",
                     status, WARM_UP_CYCLES + 1));
    else
      note($sformatf("warm-up: the start in valid cycle %0d from the release cycle on is taken, the one in cycle %0d is not",
                     WARM_UP_CYCLES + 1, WARM_UP_CYCLES));
    frame_offset = 1;

    // a record handshake at the first low edge completes
    ready_mode = READY_NEVER;
    play(1, CIR_NONE, 1'b0);
    first_low = sample_edge + 4;
    fork
      latency_reset(first_low, stale);
      latency_watch(first_low, latency, strobe_first);
      begin
        wait (sample_edge == first_low - 1);
        ready_mode = READY_ALWAYS;
        wait (sample_edge == first_low);
        if (ts_valid !== 1'b1 || ts_ready !== 1'b1)
          fail($sformatf("reset latency: ts_valid %b ts_ready %b at the first edge with rst_sample_n low, a handshake expected",
                         ts_valid, ts_ready));
      end
    join
    manual_inputs = 1'b0;
    if (latency != 0)
      fail($sformatf("record handshake at the first edge with rst_sample_n low: ts_valid still high %0d edges later", latency));
    else
      note("record handshake at the first edge with rst_sample_n low completed");
    recover(1'b0, 1'b1);
    ready_mode = case_ready;
  endtask

  // ==========================================================================
  // Host page across a sample reset
  // ==========================================================================
  // The reset is held far past its minimum, so that STATUS can be read several
  // times while SAMPLE_IN_RESET is seen.
  localparam int LONG_SAMPLE_RESET_CYCLES = 64;
  localparam int STATUS_READ_LIMIT        = 200;

  function automatic void expect_no_page(input logic [31:0] status, input string what);
    if (status[BIT_CIR_VALID] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%08h reads CIR_VALID %b with CIR_FRAME %0d, expected CIR_VALID 0 until a frame swaps pages",
                     what, status, status[BIT_CIR_VALID], status[31:24]));
  endfunction

  task automatic run_sample_reset_cir_valid();
    logic [31:0] status;
    logic [31:0] first_stale;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          old_frame;
    int          reads_in_reset = 0;
    int          stale_reads    = 0;

    // host page of the first frame
    fresh_case(FOLLOW_CASE);
    page_after_sample_reset();
    play(1, CIR_SPOT, 1'b1);
    ahb_read(ADDR_STATUS, status);
    old_frame = status[31:24];
    if (!status[BIT_CIR_VALID] || status[31:24] !== 8'(cir_frame_model))
      fail($sformatf("before the sample reset: STATUS 0x%08h, host page of frame %0d expected", status, cir_frame_model));

    // rst_sample_n alone
    manual_inputs = 1'b1;
    fork
      sample_reset(LONG_SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
      begin
        for (int i = 0; i < STATUS_READ_LIMIT && !status[BIT_SAMPLE_IN_RESET]; i++)
          ahb_read(ADDR_STATUS, status);
        for (int i = 0; i < STATUS_READ_LIMIT && status[BIT_SAMPLE_IN_RESET]; i++) begin
          reads_in_reset++;
          if (status[BIT_CIR_VALID] !== 1'b0) begin
            if (stale_reads == 0)
              first_stale = status;
            stale_reads++;
          end
          ahb_read(ADDR_STATUS, status);
        end
      end
    join
    manual_inputs = 1'b0;
    if (reads_in_reset == 0)
      fail("SAMPLE_IN_RESET never read 1 during a sample reset");
    note($sformatf("%0d STATUS reads with SAMPLE_IN_RESET, host page of frame %0d before the reset", reads_in_reset,
                   old_frame));
    if (stale_reads > 0)
      expect_no_page(first_stale, $sformatf("during the sample reset (%0d of %0d reads with SAMPLE_IN_RESET)",
                                            stale_reads, reads_in_reset));

    // after the reset, with no frame yet
    recover(1'b0, 1'b1);
    ahb_read(ADDR_STATUS, status);
    expect_no_page(status, "after the sample reset");
    ahb_access(1'b0, ADDR_CIR + 13'h14, 32'h0, OKAY, data, error, aborted);
    ahb_read(ADDR_STATUS, status);
    expect_no_page(status, "after a CIR read that follows the sample reset");

    // a frame that does not swap pages
    config_probe(1'b1, "code mismatch after the sample reset");
    ahb_read(ADDR_STATUS, status);
    expect_no_page(status, "after a code mismatch that follows the sample reset");

    // a frame with a record swaps pages again
    play(1, CIR_SPOT, 1'b1);
    ahb_read(ADDR_STATUS, status);
    if (status[BIT_CIR_VALID] !== 1'b1 || status[31:24] !== 8'(cir_frame_model))
      fail($sformatf("after the first record since the sample reset: STATUS 0x%08h, host page of frame %0d expected",
                     status, cir_frame_model));
    else if (status[31:24] == old_frame)
      fail($sformatf("CIR_FRAME %0d before and after the sample reset, so the swap is not shown", old_frame));
    else
      note($sformatf("host page of frame %0d after the sample reset", status[31:24]));
  endtask

  // ==========================================================================
  // Clock phases
  // ==========================================================================
  // The clocks drift by about 1.6 ns per microsecond against each other, so a
  // wanted phase comes round within a few cycles of either clock.
  localparam int PHASE_BINS       = 3;
  localparam int PHASE_WAIT_LIMIT = 40;

  realtime sample_rise_at;
  realtime hclk_rise_at;

  always @(posedge clk_sample) sample_rise_at = $realtime;
  always @(posedge hclk)       hclk_rise_at   = $realtime;

  function automatic int phase_bin(input real phase, input real period);
    real wrapped = phase - period * $floor(phase / period);
    return int'($floor(PHASE_BINS * wrapped / period)) % PHASE_BINS;
  endfunction

  // Stops at a falling hclk edge whose next rising edge lies in the given
  // third of the clk_sample period.
  task automatic align_hclk(input int bin);
    for (int i = 0; i < PHASE_WAIT_LIMIT; i++) begin
      @(negedge hclk);
      if (phase_bin(hclk_rise_at + HCLK_PERIOD_NS - sample_rise_at, sample_period_ns) == bin)
        return;
    end
    fail($sformatf("hclk phase bin %0d not reached", bin));
  endtask

  // Stops at a rising clk_sample edge whose next hclk edge lies in the given
  // third of the hclk period.
  task automatic align_sample(input int bin);
    for (int i = 0; i < PHASE_WAIT_LIMIT; i++) begin
      @(posedge clk_sample);
      if (phase_bin(hclk_rise_at + HCLK_PERIOD_NS - $realtime, HCLK_PERIOD_NS) == bin)
        return;
    end
    fail($sformatf("clk_sample phase bin %0d not reached", bin));
  endtask

  // ==========================================================================
  // Configuration copy across an hclk reset
  // ==========================================================================
  // Bundle A is active and bundle B in flight when hresetn comes. Both keep
  // CODE_INDEX 3 with a time-out of 16 or 32 cycles, so a start with index 3
  // ends as TIMEOUT under either, and as CODE_MISMATCH only under the reset
  // values. A start decided before hresetn is released, when no copy of the
  // reset values can have been made, may use A or B and nothing else.
  localparam logic [4:0] COPY_PROBE_INDEX = 5'd3;
  localparam int         COPY_WORDS       = 13;
  localparam int         COPY_PROBES      = 4;
  localparam int         PROBE_READS      = 40;

  function automatic logic [31:0] copy_value(input bit second, input int index);
    logic [31:0] chips = 32'h0101_0101 * index;
    case (index)
      0:       return 32'(COPY_PROBE_INDEX);
      9:       return second ? 32'd24 : 32'd16;
      10:      return second ? 32'h000C_0830 : 32'h0004_0410;
      11:      return second ? 32'h5030_0080 : 32'h3010_0020;
      12:      return second ? 32'd2 : 32'd1;
      default: return second ? ~chips : chips;
    endcase
  endfunction

  task automatic write_copy_bundle(input bit second, input bit now);
    bus_acquire();
    bus.delete();
    for (int i = 0; i < COPY_WORDS; i++)
      bus.push_back(transfer(1'b1, ADDR_CODE_INDEX + 13'(4 * i), copy_value(second, i), OKAY));
    bus_run(now);
    bus_release();
  endtask

  // STATUS and the configuration in the first cycle after hresetn
  task automatic copy_first_reads(input string what);
    logic [31:0] status;
    logic [12:0] address;
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b0, ADDR_STATUS, 32'h0, OKAY));
    for (int i = 0; i < COPY_WORDS; i++)
      bus.push_back(transfer(1'b0, ADDR_CODE_INDEX + 13'(4 * i), 32'h0, OKAY));
    bus_run(1'b1);
    status = bus[0].rdata;
    if (status[BIT_CFG_PENDING] !== 1'b1 || (status & 32'hFFFF_0FFA) !== 32'h0)
      fail($sformatf("%s: STATUS 0x%08h in the first cycle after hresetn, expected reset values with CFG_PENDING 1",
                     what, status));
    for (int i = 0; i < COPY_WORDS; i++) begin
      address = ADDR_CODE_INDEX + 13'(4 * i);
      if (bus[i + 1].rdata !== reset_value(address))
        fail($sformatf("%s: register 0x%03h reads 0x%08h after hresetn, expected 0x%08h", what, address,
                       bus[i + 1].rdata, reset_value(address)));
    end
    bus_release();
  endtask

  // Frame number and result of the next status return, or -1 if none comes
  task automatic next_return(output int number, output int result);
    logic [31:0] status;
    number = -1;
    result = -1;
    for (int i = 0; i < PROBE_READS; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[BIT_FRAME_DONE]) begin
        number = status[23:16];
        result = status[6:4];
        ahb_write(ADDR_STATUS, STICKY_BITS);
        return;
      end
    end
  endtask

  int copy_cases;
  int copy_judged;
  int copy_started;
  int copy_on_reset_values;

  task automatic copy_case(input int phase, input int offset, input int probe, inout int frame);
    realtime probe_at;
    realtime release_at;
    bit      judged;
    int      number;
    int      result;
    string   what = $sformatf("hresetn %0d hclk cycles after the last write of a copy, phase %0d, start %0d", offset,
                              phase, probe);

    // A active, then B in flight
    write_copy_bundle(1'b0, 1'b0);
    wait_config();
    align_hclk(phase);
    fork
      begin
        write_copy_bundle(1'b1, 1'b1);
        repeat (offset)
          @(negedge hclk);
        hclk_reset(HCLK_RESET_CYCLES, 1'b1);
        release_at = $realtime;
        copy_first_reads(what);
      end
      begin
        @(negedge hresetn);
        repeat (probe)
          @(negedge clk_sample);
        sample_cycle(1'b1, 1'b1, COPY_PROBE_INDEX);
        probe_at = $realtime;
        sample_cycle(1'b0, 1'b0, 5'h0);
      end
    join
    copy_cases++;

    // The start is decided two edges after its pin edge.
    judged = probe_at + 2.5 * sample_period_ns < release_at;
    if (judged)
      copy_judged++;
    wait_config();
    next_return(number, result);
    if (number >= 0) begin
      copy_started++;
      if (number != ((frame + 1) & 8'hFF))
        fail($sformatf("%s: status return of frame %0d, expected frame %0d", what, number, (frame + 1) & 8'hFF));
      if (result == RESULT_CODE_MISMATCH && judged) begin
        copy_on_reset_values++;
        fail({$sformatf("%s: frame %0d ended as CODE_MISMATCH, so it started on the reset values", what, number),
              " before hresetn was released and before any copy of them; the sample side took the bundle after hresetn",
              " changed it under the copy request, a capture that can mix old and reset values (specification 12 and",
              " 13.1, interface 8.1)"});
      end else if (result != RESULT_TIMEOUT && result != RESULT_CODE_MISMATCH) begin
        fail($sformatf("%s: frame %0d ended with result %0d, expected TIMEOUT", what, number, result));
      end
      frame = number;
    end

    // the copy of the reset values is active
    sample_cycle(1'b1, 1'b1, COPY_PROBE_INDEX);
    sample_cycle(1'b0, 1'b0, 5'h0);
    next_return(number, result);
    if (number != ((frame + 1) & 8'hFF) || result != RESULT_CODE_MISMATCH)
      fail($sformatf("%s: after the copy of the reset values a start gave frame %0d result %0d, expected CODE_MISMATCH of frame %0d (interface 8.1)",
                     what, number, result, (frame + 1) & 8'hFF));
    if (number >= 0)
      frame = number;
  endtask

  task automatic run_hclk_reset_copy();
    int frame = 0;
    int copy_cycles;
    int span;

    reset_both();
    manual_inputs = 1'b1;
    fork
      wait_config();
      sample_cycles(WARM_UP_CYCLES, 1'b1);
    join
    sample_cycle(1'b0, 1'b0, 5'h0);

    // copy length, from the last write to CFG_PENDING low
    write_copy_bundle(1'b0, 1'b0);
    wait_config();
    bus_acquire();
    bus.delete();
    for (int i = 0; i < COPY_WORDS; i++)
      bus.push_back(transfer(1'b1, ADDR_CODE_INDEX + 13'(4 * i), copy_value(1'b1, i), OKAY));
    for (int i = 0; i < PROBE_READS; i++)
      bus.push_back(transfer(1'b0, ADDR_STATUS, 32'h0, OKAY));
    bus_run(1'b0);
    copy_cycles = PROBE_READS;
    for (int i = 0; i < PROBE_READS; i++)
      if (!bus[COPY_WORDS + i].rdata[BIT_CFG_PENDING]) begin
        copy_cycles = i + 1;
        break;
      end
    bus_release();
    span = copy_cycles + 2;
    note($sformatf("configuration copy of %0d words: CFG_PENDING low %0d hclk cycles after the last write",
                   COPY_WORDS, copy_cycles));

    for (int phase = 0; phase < PHASE_BINS; phase++)
      for (int offset = 0; offset <= span; offset++)
        for (int probe = 0; probe < COPY_PROBES; probe++)
          copy_case(phase, offset, probe, frame);
    manual_inputs = 1'b0;

    $display("hclk reset across a copy: %0d cases, %0d starts decided before release, %0d frames started, %0d on the reset values",
             copy_cases, copy_judged, copy_started, copy_on_reset_values);
  endtask

  // ==========================================================================
  // Status return across a sample reset
  // ==========================================================================
  // The first edge with rst_sample_n low is swept from the edge before the
  // record is seen through the whole return handshake. Each case starts from
  // both resets, so every STATUS read must show the reset values or the frame's
  // return whole, the result registers must agree, and CIR_VALID must read 0
  // once SAMPLE_IN_RESET has read 1.
  localparam int RETURN_FIRST = -1;
  localparam int RETURN_LAST  = 12;
  localparam int RETURN_POLLS = 200;
  localparam int RETURN_QUIET = 20;

  localparam int RETURN_NONE  = 0;
  localparam int RETURN_WHOLE = 1;
  localparam int RETURN_MIXED = 2;

  int return_mixed;
  int return_cir_valid;

  function automatic int return_state(input logic [31:0] status);
    logic [7:0] number = 8'(frame_number(0));
    if (status[23:16] == 8'h0 && status[6:4] == 3'h0 && status[11:8] == 4'h0 && status[31:24] == 8'h0 &&
        !status[BIT_CIR_VALID])
      return RETURN_NONE;
    if (status[23:16] == number && status[6:4] == 3'(frames[0].result) && status[BIT_FRAME_DONE] &&
        status[10:8] == frames[0].flags && status[31:24] == number)
      return RETURN_WHOLE;
    return RETURN_MIXED;
  endfunction

  task automatic return_reset(input int first_low);
    wait (sample_edge == first_low - 1);
    manual_inputs = 1'b1;
    @(negedge clk_sample);
    drive_idle();
    rst_sample_n = 1'b0;
    repeat (SAMPLE_RESET_CYCLES)
      @(negedge clk_sample);
    rst_sample_n  = 1'b1;
    manual_inputs = 1'b0;
    if (sample_reset_first != first_low)
      fail($sformatf("rst_sample_n first seen low at edge %0d instead of %0d", sample_reset_first, first_low));
  endtask

  function automatic void judge_return(input logic [31:0] status, input bit reset_seen, input string what,
                                       inout int state, inout bit cir_valid_failed);
    int now = return_state(status);
    if (reset_seen && status[BIT_CIR_VALID] && !cir_valid_failed) begin
      cir_valid_failed = 1'b1;
      return_cir_valid++;
      fail($sformatf("%s: STATUS 0x%08h reads CIR_VALID 1 once SAMPLE_IN_RESET has read 1 (interface 5.4, specification 11)",
                     what, status));
    end
    if (state != RETURN_MIXED && (now == RETURN_MIXED || now == RETURN_NONE && state == RETURN_WHOLE)) begin
      return_mixed++;
      fail({$sformatf("%s: STATUS 0x%08h (LAST_FRAME %0d, LAST_RESULT %0d, CIR_FRAME %0d)", what, status, status[23:16],
                      status[6:4], status[31:24]),
            $sformatf(" is neither the reset values nor the return of frame %0d whole (interface 8.1, specification 13.2)",
                      frame_number(0))});
      now = RETURN_MIXED;
    end
    if (state != RETURN_MIXED)
      state = now;
  endfunction

  task automatic watch_return(input int from_edge, input string what, output int state, output bit cir_valid_failed);
    logic [31:0] status;
    bit          reset_seen = 1'b0;
    int          quiet      = 0;
    state            = RETURN_NONE;
    cir_valid_failed = 1'b0;
    wait (sample_edge >= from_edge);
    for (int i = 0; i < RETURN_POLLS && quiet < RETURN_QUIET; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[BIT_SAMPLE_IN_RESET])
        reset_seen = 1'b1;
      else if (reset_seen)
        quiet++;
      judge_return(status, reset_seen, what, state, cir_valid_failed);
    end
    if (!reset_seen)
      fail($sformatf("%s: SAMPLE_IN_RESET never read 1", what));
  endtask

  task automatic return_results(input int state, input logic [31:0] status, input string what);
    logic [31:0] data;
    if (state == RETURN_WHOLE) begin
      check_results(0, status);
      return;
    end
    for (logic [12:0] address = ADDR_TS_LO; address <= ADDR_NOISE_FLOOR; address += 4) begin
      ahb_read(address, data);
      if (data !== 32'h0)
        fail($sformatf("%s: register 0x%03h reads 0x%08h while STATUS shows no return (interface 8.1)", what, address,
                       data));
    end
  endtask

  task automatic run_sample_reset_return();
    logic [31:0] status;
    int          record_cycle;
    int          first_low;
    int          state;
    bit          cir_valid_failed;
    int          whole = 0;
    int          none  = 0;
    string       outcome;
    string       outcomes;
    string       what;

    // edge of the record, counted from the start of the stream
    fresh_case(FOLLOW_CASE);
    page_after_sample_reset();
    play(1, CIR_NONE, 1'b0);
    record_cycle = record_seen[0] - stream_base;
    if (record_seen[0] < 0)
      fail("no record from the follow case");

    for (int phase = 0; phase < PHASE_BINS; phase++) begin
      outcomes = "";
      for (int offset = RETURN_FIRST; offset <= RETURN_LAST; offset++) begin
        what = $sformatf("rst_sample_n low from %0d edges after the record, phase %0d", offset, phase);
        reset_both();
        write_case_registers();
        wait_config();
        page_after_sample_reset();
        frame_offset = 0;
        align_sample(phase);
        fork
          play(1, CIR_NONE, 1'b0);
          begin
            wait (playing);
            first_low = stream_base + record_cycle + offset;
            fork
              return_reset(first_low);
              watch_return(stream_base + record_cycle - 4, what, state, cir_valid_failed);
            join
          end
        join

        // after the reset
        wait_config();
        ahb_read(ADDR_STATUS, status);
        judge_return(status, 1'b1, what, state, cir_valid_failed);
        if (state != RETURN_MIXED)
          return_results(state, status, what);
        if (state == RETURN_WHOLE) begin
          whole++;
          outcome = "whole";
        end else if (state == RETURN_NONE) begin
          none++;
          outcome = "none";
        end else begin
          outcome = "mixed";
        end
        if (cir_valid_failed)
          outcome = {outcome, "*"};
        outcomes = {outcomes, $sformatf(" %0d %s", offset, outcome)};
      end
      note($sformatf("phase %0d, first low edge after the record (* CIR_VALID late):%s", phase, outcomes));
    end
    $display("status return across a sample reset: %0d cases, %0d whole, %0d not applied, %0d mixed, %0d with CIR_VALID 1 after SAMPLE_IN_RESET",
             PHASE_BINS * (RETURN_LAST - RETURN_FIRST + 1), whole, none, return_mixed, return_cir_valid);
  endtask

  // ==========================================================================
  // Minimum reset lengths across the handshakes
  // ==========================================================================
  // Each reset, alone and with the other, is held for exactly its minimum
  // length from the launch of a configuration copy, a status return or a CIR
  // read through its return to zero, at LENGTH_PHASES hclk phases across one
  // hclk period. The next handshake of each kind must then complete with the
  // right data. After hresetn the next CIR read and the configuration writes
  // go out in the first cycles, where a stale acknowledge would be taken.
  // Both CIR pages hold the same frame, so the host page is known after any
  // reset. FRAME_LIMIT is 1, so a start that opens a frame by mistake ends as
  // TIMEOUT after 16 cycles. Five clk_sample periods come within 0.1 ns of
  // three hclk periods, so the pattern of edges repeats every 4.0 ns of hclk
  // phase, and the eight phases 2.5 ns apart cover it in steps of 0.5 ns.
  localparam int LENGTH_PHASES      = 8;
  localparam int LENGTH_TAIL        = 4;
  localparam int LENGTH_FRAME_LIMIT = 1;

  localparam int SIDE_SAMPLE = 0;
  localparam int SIDE_HCLK   = 1;
  localparam int SIDE_BOTH   = 2;

  localparam int KIND_COPY   = 0;
  localparam int KIND_RETURN = 1;
  localparam int KIND_READ   = 2;

  string side_names [3] = '{"rst_sample_n", "hresetn", "both resets"};
  string kind_names [3] = '{"configuration copy", "status return", "CIR read"};

  int length_cases;
  int length_failed;
  int length_index;
  int flight_okay;
  int flight_error;
  int flight_dropped;
  int flight_whole;
  int flight_none;

  // Moves hclk so that its next rising edge comes offset_ns after a rising
  // edge of clk_sample.
  task automatic set_hclk_phase(input real offset_ns);
    realtime rise;
    realtime target;
    @(posedge hclk);
    rise   = $realtime + HCLK_PERIOD_NS;
    target = sample_rise_at + offset_ns;
    while (target < rise)
      target += sample_period_ns;
    hclk_stretch_ns = target - rise;
    @(posedge hclk);
  endtask

  // Offset counts cycles of the reset's own clock, of hclk for both resets.
  task automatic length_reset(input int side, input int offset);
    if (side == SIDE_SAMPLE) begin
      repeat (offset + 1)
        @(negedge clk_sample);
      sample_reset(SAMPLE_RESET_CYCLES, 1'b1, 1'b0);
    end else begin
      repeat (offset + 1)
        @(negedge hclk);
      fork
        hclk_reset(HCLK_RESET_CYCLES, 1'b1);
        if (side == SIDE_BOTH)
          sample_reset(SAMPLE_RESET_CYCLES, 1'b0, 1'b0);
      join
    end
  endtask

  function automatic void judge_flight_return(input logic [31:0] status, input logic [31:0] status_before, input int number,
                                              input bit hclk_side, input string what);
    bit whole = status[23:16] == 8'(number) && status[6:4] == RESULT_CODE_MISMATCH && status[BIT_FRAME_DONE] &&
                status[10:8] == 3'h0;
    bit none  = hclk_side ? (status & 32'hFFFF_0F78) == 32'h0
                          : status[23:16] == status_before[23:16] && status[6:4] == status_before[6:4] && !status[BIT_FRAME_DONE];
    string no_return = "the STATUS before it";
    if (hclk_side)
      no_return = "the reset values";
    if (whole)
      flight_whole++;
    else if (none)
      flight_none++;
    else
      fail($sformatf("%s: STATUS 0x%08h is neither the return of frame %0d whole nor %s (specification 13.2)", what,
                     status, number, no_return));
  endfunction

  // Ends with FRAME_DONE cleared
  task automatic length_probe(input int probe, input string what);
    logic [31:0] status;
    int          number = (frame_offset + 1) & 8'hFF;
    status = '0;
    fork
      begin
        sample_cycle(1'b1, 1'b1, 5'(probe));
        sample_cycles(4, 1'b1);
        sample_cycle(1'b0, 1'b0, 5'h0);
      end
      for (int i = 0; i < PROBE_READS && !status[BIT_FRAME_DONE]; i++)
        ahb_read(ADDR_STATUS, status);
    join
    if (!status[BIT_FRAME_DONE])
      fail($sformatf("%s: a start with CODE_INDEX %0d brought no status return, so no configuration copy was applied after the reset (specification 11, 13.1)",
                     what, probe));
    else if (status[6:4] != RESULT_CODE_MISMATCH)
      fail($sformatf("%s: a start with CODE_INDEX %0d ended with result %0d, so the copy of CODE_INDEX %0d was lost (specification 11, 13.1)",
                     what, probe, status[6:4], length_index));
    else if (status[23:16] != 8'(number) || status[10:8] != 3'h0 || status[BIT_CIR_VALID] !== cir_valid_model ||
             status[31:24] != 8'(cir_frame_model) || status[BIT_CFG_PENDING] || status[BIT_SAMPLE_IN_RESET])
      fail($sformatf("%s: STATUS 0x%08h after the code mismatch of frame %0d, not its return whole (specification 13.2)",
                     what, status, number));
    frame_offset = number;
    ahb_write(ADDR_STATUS, STICKY_BITS);
  endtask

  // First cycles after hresetn: the next CIR read, then the configuration of
  // the cases with CODE_INDEX last, whose copy the probe then judges.
  task automatic length_first_cycles(input int tap, input int index, input bit now, input bit sample_side,
                                     input string what);
    bus_acquire();
    bus.delete();
    bus.push_back(transfer(1'b0, ADDR_CIR + 13'(4 * tap), 32'h0, sample_side ? EITHER : OKAY));
    bus.push_back(transfer(1'b1, ADDR_FRAME_LIMIT, LENGTH_FRAME_LIMIT, OKAY));
    bus.push_back(transfer(1'b1, ADDR_CODE_INDEX, 32'(index), OKAY));
    bus_run(now);
    if (bus[0].aborted)
      fail($sformatf("%s: the CIR read in the first cycle after hresetn was dropped", what));
    else if (!bus[0].error && bus[0].rdata !== expected_tap(0, tap))
      fail($sformatf("%s: the read of CIR[%0d] in the first cycle after hresetn gave %h, expected %h (specification 11, 13.3)",
                     what, tap, bus[0].rdata, expected_tap(0, tap)));
    bus_release();
  endtask

  task automatic length_case(input int side, input int kind, input int phase, input int offset);
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          sample_side = side != SIDE_HCLK;
    bit          hclk_side   = side != SIDE_SAMPLE;
    int          previous    = length_index;
    int          other       = length_index ^ 1;
    int          flight      = (frame_offset + 1) & 8'hFF;
    int          tap_flight  = (length_cases * 37 + 11) % TAPS;
    int          tap_next    = (tap_flight + TAPS / 2) % TAPS;
    int          failures    = errors;
    real         phase_ns    = phase * HCLK_PERIOD_NS / LENGTH_PHASES;
    string       unit        = "hclk";
    string       what;

    if (side == SIDE_SAMPLE)
      unit = "clk_sample";
    what = $sformatf("%s %0d %s cycles into a %s, hclk phase %0.1f ns", side_names[side], offset, unit, kind_names[kind],
                     phase_ns);

    while (expected_tap(0, tap_next) === expected_tap(0, tap_flight))
      tap_next = (tap_next + 1) % TAPS;
    length_cases++;
    if (kind == KIND_RETURN)
      ahb_read(ADDR_STATUS, status_before);
    set_hclk_phase(phase_ns);

    // handshake in flight
    case (kind)
      KIND_COPY: begin
        length_index = other;
        ahb_write(ADDR_CODE_INDEX, 32'(length_index));
        length_reset(side, offset);
      end
      KIND_RETURN: begin
        sample_cycle(1'b1, 1'b1, 5'(other));
        fork
          sample_cycle(1'b0, 1'b0, 5'h0);
          length_reset(side, offset);
        join
      end
      default: begin
        fork
          ahb_access(1'b0, ADDR_CIR + 13'(4 * tap_flight), 32'h0, sample_side ? EITHER : OKAY, data, error, aborted);
          length_reset(side, offset);
        join
        if (aborted) begin
          flight_dropped++;
        end else if (error) begin
          flight_error++;
        end else begin
          flight_okay++;
          if (data !== expected_tap(0, tap_flight))
            fail($sformatf("%s: the read of CIR[%0d] ended OKAY with %h, expected %h (specification 13.3)", what,
                           tap_flight, data, expected_tap(0, tap_flight)));
        end
      end
    endcase
    if (sample_side)
      page_after_sample_reset();
    if (hclk_side) begin
      length_index = previous;
      length_first_cycles(tap_next, length_index, side == SIDE_HCLK, sample_side, what);
    end

    // next copy and CIR read, with warm-up after a sample reset
    fork
      begin
        wait_config();
        if (kind == KIND_RETURN) begin
          ahb_read(ADDR_STATUS, status);
          judge_flight_return(status, status_before, flight, hclk_side, what);
          if (sample_side && status[BIT_CIR_VALID])
            fail($sformatf("%s: STATUS 0x%08h reads CIR_VALID 1 after the sample reset (specification 11)", what, status));
          ahb_write(ADDR_STATUS, STICKY_BITS);
        end
        if (sample_side) begin
          ahb_access(1'b0, ADDR_CIR + 13'(4 * tap_next), 32'h0, OKAY, data, error, aborted);
          if (aborted || error || data !== expected_tap(0, tap_next))
            fail($sformatf("%s: the next read of CIR[%0d] gave %h (ERROR %b), expected %h with OKAY (specification 13.3)",
                           what, tap_next, data, error, expected_tap(0, tap_next)));
        end
      end
      if (sample_side)
        sample_cycles(WARM_UP_CYCLES, 1'b1);
    join

    // next status return, from a start that only the last applied copy makes a code mismatch
    if (sample_side)
      frame_offset = 0;
    else if (kind == KIND_RETURN)
      frame_offset = flight;
    if (hclk_side)
      length_probe(reset_value(ADDR_CODE_INDEX), what);
    else
      length_probe(previous != length_index ? previous : other, what);
    if (errors != failures)
      length_failed++;
  endtask

  task automatic run_reset_length();
    int spans [3];
    int cases;
    int failed;

    // random start, then both resets at their minimum
    load_case(FOLLOW_CASE);
    ready_mode = case_ready;
    random_start();
    reset_both();
    write_case_registers();
    wait_config();
    page_after_sample_reset();
    frame_offset = 0;

    // the same frame in both pages
    play(1, CIR_SPOT, 1'b1);
    play(1, CIR_SPOT, 1'b1);

    measure_transfers();
    spans[KIND_COPY]   = copy_cycles_hclk + LENGTH_TAIL;
    spans[KIND_RETURN] = status_cycles_hclk + LENGTH_TAIL;
    spans[KIND_READ]   = read_cycles_hclk + LENGTH_TAIL;
    ahb_write(ADDR_FRAME_LIMIT, LENGTH_FRAME_LIMIT);
    wait_config();
    ahb_write(ADDR_STATUS, STICKY_BITS);
    length_index  = case_register(ADDR_CODE_INDEX);
    manual_inputs = 1'b1;

    for (int side = SIDE_SAMPLE; side <= SIDE_BOTH; side++)
      for (int kind = KIND_COPY; kind <= KIND_READ; kind++) begin
        int span = side == SIDE_SAMPLE ? in_sample_cycles(spans[kind]) : spans[kind];
        cases  = length_cases;
        failed = length_failed;
        for (int phase = 0; phase < LENGTH_PHASES; phase++)
          for (int offset = 0; offset <= span; offset++)
            length_case(side, kind, phase, offset);
        note($sformatf("%s from 0 to %0d cycles into a %s at %0d hclk phases: %0d cases, %0d failed", side_names[side],
                       span, kind_names[kind], LENGTH_PHASES, length_cases - cases, length_failed - failed));
      end
    manual_inputs = 1'b0;

    $display("reset lengths (specification 11): rst_sample_n %0d and hresetn %0d cycles, %0d cases, %0d failed",
             SAMPLE_RESET_CYCLES, HCLK_RESET_CYCLES, length_cases, length_failed);
    $display("in flight at the reset: CIR reads %0d OKAY, %0d ERROR, %0d dropped; status returns %0d whole, %0d not applied",
             flight_okay, flight_error, flight_dropped, flight_whole, flight_none);
  endtask

  // ==========================================================================
  // Groups
  // ==========================================================================
  // A group runs its members one after another in one simulation. Each member
  // starts from the time-0 state of the bench, with its own resets, seed and
  // watchdog, and prints the lines that it prints alone. The design is not
  // cleared, so its registers without reset hold the last member's values
  // instead of power-on values until the member's own resets and setup.
  // A group may carry the name of its first member (timeout_read).
  string group_runs [$];
  string failed_runs;
  int    group_errors;

  function automatic void find_group(input string name);
    group_runs.delete();
    case (name)
      "reset_crossing": group_runs = '{"reset_latency", "sample_reset_cir_valid", "hclk_reset_copy", "sample_reset_return",
                                       "reset_length"};
      "decisions":      group_runs = '{"multipath", "dref"};
      "configuration":  group_runs = '{"registers", "staged_config"};
      "timeout_read":   group_runs = '{"timeout_read", "timeout_edge", "read_at_end"};
      default:          group_runs.push_back(name);
    endcase
  endfunction

  // Declared values of every bench variable and design input
  function automatic void clear_bench();
    rst_sample_n          = 1'b1;
    fe_sample             = '0;
    fe_valid              = 1'b0;
    fe_start              = 1'b0;
    fe_code_index         = '0;
    tb_time               = '0;
    ts_ready              = 1'b0;
    hresetn               = 1'b1;
    hsel                  = 1'b0;
    haddr                 = '0;
    htrans                = 2'b00;
    hwrite                = 1'b0;
    hsize                 = 3'b010;
    hwdata                = '0;
    scan_en               = 1'b0;
    test_mode             = 1'b0;
    scan_in               = '0;
    hready_forced         = 1'b0;

    // report and reference case
    errors                = 0;
    case_name             = "";
    case_ready            = 0;
    stream.delete();
    frames.delete();
    cir_expected.delete();
    register_address.delete();
    register_value.delete();

    // register shadow and AHB master
    for (int i = 0; i < 16; i++)
      shadow[i] = '0;
    host_hold             = 1'b0;
    frame_limit_previous  = 0;
    bus.delete();
    bus_busy              = 1'b0;
    bus_data_phase        = 1'b0;
    hclk_reset_previous   = 1'b0;
    hclk_judged           = 1'b0;
    bus_go                = 1'b0;
    bus_now               = 1'b0;

    // sample engine
    sample_edge           = 0;
    sample_reset_previous = 1'b0;
    sample_reset_older    = 1'b0;
    sample_judged         = 1'b0;
    sample_resets         = 0;
    sample_reset_first    = -1;
    manual_inputs         = 1'b0;
    play_request          = 1'b0;
    playing               = 1'b0;
    play_index            = 0;
    play_limit            = 0;
    play_count            = 0;
    stream_base           = 0;
    stream_offset         = 0;
    frame_offset          = 0;
    pause_after_record    = 1'b0;
    pause_line            = 0;
    pause_need            = 0;
    stop_armed            = 1'b0;
    paused                = 1'b0;
    pause_armed           = 0;
    host_done             = 0;
    ready_mode            = 0;
    ready_edge            = 0;
    strobe_queue.delete();
    record_queue.delete();
    strobe_seen.delete();
    record_seen.delete();
    record_previous_valid = 1'b0;
    record_previous_ready = 1'b0;
    record_previous       = '0;
    lines_played          = 0;
    valid_played          = 0;
    worst_sfd_latency     = 0;
    worst_ts_latency      = 0;
    manual_time           = 40'h12_3456_0000;

    // host side
    cir_policy            = 0;
    full_at               = -1;
    host_abort            = 1'b0;
    host_slow             = 1'b0;
    status_strict         = 1'b0;
    cir_valid_model       = 1'b0;
    cir_frame_model       = 0;
    cir_page_frame        = 0;
    hold_scenario         = 0;
    cirs_checked          = 0;
    for (int t = 0; t < TAPS; t++)
      readout[t] = '0;
    host_go               = 1'b0;

    // directed runs
    status_cycles_hclk    = 0;
    copy_cycles_hclk      = 0;
    read_cycles_hclk      = 0;
    injections            = 0;
    sample_rise_at        = 0;
    hclk_rise_at          = 0;
    copy_cases            = 0;
    copy_judged           = 0;
    copy_started          = 0;
    copy_on_reset_values  = 0;
    return_mixed          = 0;
    return_cir_valid      = 0;
    hclk_stretch_ns       = 0.0;
    length_cases          = 0;
    length_failed         = 0;
    length_index          = 0;
    flight_okay           = 0;
    flight_error          = 0;
    flight_dropped        = 0;
    flight_whole          = 0;
    flight_none           = 0;
    staged_watch          = 1'b0;
    staged_valid_before   = 1'b0;
    staged_strobes.delete();
    staged_record_edges.delete();
    staged_records.delete();
    end_watch             = 1'b0;
    end_valid_before      = 1'b0;
    end_clear();
    end_a_start           = -1;
    end_b_start           = -1;
    end_a_strobe          = 0;
    end_b_strobe          = 0;
    end_a_record          = 0;
    end_b_record          = -1;
    end_tap               = 0;
    end_frames            = 0;
    end_page              = 0;
    end_page_number       = 0;
    end_idle_waits        = 0;
    end_limit             = 0;
    end_reads             = 0;
    end_held              = "";
    end_code              = '0;
  endfunction

  // The clocks stop low, the bench is cleared and both clocks start again
  // together, so the next member sees the clock phases of time 0.
  task automatic restart_bench();
    clocks_held = 1'b1;
    #(2.0 * (sample_period_ns > HCLK_PERIOD_NS ? sample_period_ns : HCLK_PERIOD_NS));
    clear_bench();
    run_origin  = $realtime;
    clocks_held = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string run_name;
  int    runs_started;

  function automatic real watchdog_limit(input string name);
    real limit_us;
    case (name)
      "resets":    limit_us = 3000.0;
      "hclk_reset_copy", "sample_reset_return", "reset_length": limit_us = 3000.0;
      "registers": limit_us = 200.0;
      "long_preamble": limit_us = 1500.0;
      "read_at_end": limit_us = 2000.0;
      default:     limit_us = 800.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    return limit_us;
  endfunction

  // A limit left over from an earlier member of a group is ignored.
  task automatic watch_run(input int number, input string name);
    real limit_us = watchdog_limit(name);
    #(limit_us * 1000.0);
    if (runs_started != number)
      return;
    fail($sformatf("watchdog: run %s not finished after %0.0f us", name, limit_us));
    if (group_runs.size() > 1)
      $display("BENCH FAIL: %0d errors, failed runs:%s %s", group_errors + errors, failed_runs, name);
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : watchdog
    int watched = 0;
    forever begin
      wait (runs_started > watched);
      watched = runs_started;
      fork
        watch_run(watched, run_name);
      join_none
    end
  end

  task automatic run_test(input string name);
    run_name = name;
    void'($urandom(seed));
    shadow_reset();
    page_after_sample_reset();
    ready_mode         = READY_ALWAYS;
    pause_line         = -1;
    pause_armed        = -1;
    ready_edge         = -1;
    status_strict      = 1'b1;
    manual_inputs      = 1'b1;
    runs_started++;
    $display("run %s, clk_sample period %0.3f ns, seed %0d", name, sample_period_ns, seed);
    repeat (2)
      @(posedge hclk);

    case (name)
      "workload":     run_workload();
      "phases":       run_cases('{"peak_edges", "seed_adjacent"}, CIR_EACH, 1'b0);
      "multipath":    run_cases('{"multipath_late", "peak_moves"}, CIR_EACH, 1'b0);
      "false_start":  run_false_start();
      "overrun":      run_cases('{"overrun"}, CIR_LAST, 1'b0);
      "mismatch_gap": run_cases('{"code_mismatch", "gap", "edge_paths", "window_gaps", "final_gaps"}, CIR_EACH, 1'b0);
      "timeout_read": run_timeout_read();
      "timeout_edge": run_cases('{"timeout_edge"}, CIR_EACH, 1'b0);
      "resets":       run_resets();
      "registers":    run_registers();
      "hold":         run_hold();
      "long_preamble": run_cases('{"long_preamble"}, CIR_LAST, 1'b1);
      "dref":         run_cases('{"symbol3_negative", "weak_after_strong", "class_edges"}, CIR_EACH, 1'b0);
      "staged_config": run_staged_config();
      "sample_reset_cir_valid": run_sample_reset_cir_valid();
      "reset_latency": run_reset_latency();
      "hclk_reset_copy": run_hclk_reset_copy();
      "sample_reset_return": run_sample_reset_return();
      "reset_length": run_reset_length();
      "read_at_end":  run_read_at_end();
      default:        fail({"unknown test ", name});
    endcase

    repeat (20)
      @(posedge hclk);
    $display("run %s: %0d CIR pages compared densely, %0d sample cycles", name, cirs_checked, sample_edge);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("poll_gap=%d", poll_gap));
    find_group(test_name);

    if (group_runs.size() == 1) begin
      run_test(group_runs[0]);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
    end else begin
      $display("group %s: %0d runs", test_name, group_runs.size());
      foreach (group_runs[i]) begin
        if (i > 0)
          restart_bench();
        run_test(group_runs[i]);
        if (errors == 0) begin
          $display("run %s passed", group_runs[i]);
        end else begin
          $display("run %s failed: %0d errors", group_runs[i], errors);
          failed_runs  = {failed_runs, " ", group_runs[i]};
          group_errors += errors;
        end
      end
      if (failed_runs == "") begin
        $display("group %s: all %0d runs passed", test_name, group_runs.size());
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, failed runs:%s", group_errors, failed_runs);
      end
    end
    $finish;
  end

endmodule

// Simulation hint: the carry-save rows of sfd_csa_reduce form one variable
// with a false combinational loop (UNOPTFLAT), evaluated many times per edge.
// Split, the bench needs about a twentieth of the instructions.
`ifdef VERILATOR
`verilator_config
split_var -module "sfd_csa_reduce" -var "row"
`verilog
`endif
