// Tabor-PBA top-level testbench
`timescale 1ns / 1ps

module tabor_pba_tb;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] TOKEN_COUNT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] WEIGHT_ADDR = 12'h00C;
  localparam logic [11:0] WEIGHT_DATA0 = 12'h010;
  localparam logic [11:0] WEIGHT_COMMIT = 12'h030;

  // CONTROL and STATUS bits
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int CORE_RESET = 3;
  localparam int WEIGHT_PENDING = 4;
  localparam int ERROR_KIND = 8;
  localparam int ERROR_MARK = 9;

  // sizes and limits
  localparam int BEAT_CAPACITY = 16384;
  localparam int OUTPUT_CAPACITY = 4096;
  localparam int LATENCY_LIMIT = 80;
  localparam int BEAT_CYCLES = 32 / pba_config::PROJECTION_LANES;
  localparam int STALL_LIMIT = 5000;
  localparam real APB_PERIOD = 10.0;

  // Every reset pulse is exactly the specified minimum of 4 pclk periods.
  localparam real RESET_LENGTH = 40.0;

  // reset stepping depth in core cycles
  localparam int STEPS = 34;

  // clocks and resets
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;

  // west and east streams
  logic        pair_valid = 1'b0;
  logic        pair_ready;
  logic [63:0] pair_data = '0;
  logic        pair_first = 1'b0;
  logic        token_valid = 1'b0;
  logic        token_ready;
  logic [63:0] token_data = '0;
  logic [1:0]  token_kind = '0;
  logic        token_first = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_first;

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // test and scan, held in functional mode
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic        scan_clock_select = 1'b0;
  logic        scan_clk0 = 1'b0;
  logic        scan_clk1 = 1'b0;
  logic        scan_clk2 = 1'b0;
  logic        scan_clk3 = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tabor_pba dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_data         (pair_data),
    .pair_first        (pair_first),
    .token_valid       (token_valid),
    .token_ready       (token_ready),
    .token_data        (token_data),
    .token_kind        (token_kind),
    .token_first       (token_first),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .pclk              (pclk),
    .presetn           (presetn),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_clock_select (scan_clock_select),
    .scan_clk0         (scan_clk0),
    .scan_clk1         (scan_clk1),
    .scan_clk2         (scan_clk2),
    .scan_clk3         (scan_clk3),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run options
  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 1.25;
  real         sample_delay = 0.3125;
  real         apb_offset = 3.37;
  real         apb_period = APB_PERIOD;
  real         apb_stretch = 0.0;
  real         clk_rise = 0.0;
  bit          clocks_running = 1'b0;
  bit          checks_armed = 1'b0;
  bit          finished = 1'b0;
  longint      cycle = 0;
  logic [31:0] main_random = 32'h1;

  // case data
  string        case_name = "";
  int           case_size = 0;
  int           case_layer = 0;
  int           case_token_beats = 0;
  int           case_pair_beats = 0;
  int           case_output_beats = 0;
  logic [31:0]  config_words [5];
  logic [255:0] weight_words [64];
  logic [67:0]  token_words [BEAT_CAPACITY];
  logic [63:0]  pair_words [BEAT_CAPACITY];
  logic [63:0]  expected_words [OUTPUT_CAPACITY];

  // pair stream
  bit          pair_enabled = 1'b0;
  bit          pair_random_mode = 1'b0;
  bit          pair_taken = 1'b0;
  int          pair_total = 0;
  int          pair_next = 0;
  int          pair_limit = 0;
  int          pair_junk = 0;
  int          pair_gap_percent = 0;
  int          pair_pause_percent = 0;
  int          pair_pause = 0;
  int          pair_pause_checked = -1;
  int          pair_mark_error = -1;
  int          pair_offer = -1;
  int          pair_accepted = 0;
  longint      pair_last_accept = 0;
  longint      pair_accept_cycle [BEAT_CAPACITY];
  logic [31:0] pair_random = 32'h2;

  // token stream
  bit          token_enabled = 1'b0;
  bit          token_random_mode = 1'b0;
  bit          token_taken = 1'b0;
  int          token_total = 0;
  int          token_next = 0;
  int          token_limit = 0;
  int          token_junk = 0;
  int          token_gap_percent = 0;
  int          token_mark_error = -1;
  int          token_kind_error = -1;
  int          token_offer = -1;
  int          token_accepted = 0;
  longint      token_last_accept = 0;
  longint      token_accept_cycle [BEAT_CAPACITY];
  logic [31:0] token_random = 32'h3;

  // output stream
  bit          out_expecting = 1'b0;
  bit          out_ignore = 1'b0;
  bit          out_exempt = 1'b0;
  bit          out_held = 1'b0;
  logic [63:0] out_held_data = '0;
  logic        out_held_first = 1'b0;
  int          out_total = 0;
  int          out_count = 0;
  int          out_mismatches = 0;
  int          out_mismatch_limit = 64;
  int          out_partition_mismatches [4] = '{default: 0};
  string       out_first_mismatch = "";
  int          out_ready_mode = 0;
  int          out_segment = 0;
  int          out_segment_kind = 0;
  longint      out_accept_cycle [OUTPUT_CAPACITY];
  logic [31:0] out_random = 32'h4;

  // reset state as seen from the ports
  bit          core_in_reset = 1'b1;
  bit          apb_in_reset = 1'b1;

  // APB master
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit          apb_response = 1'b0;
  logic [31:0] apb_response_data = '0;
  bit          apb_response_error = 1'b0;
  int          apb_wait = 0;
  logic [31:0] last_status = '0;

  // expected register contents
  logic [1:0]  shadow_layer = '0;
  logic [12:0] shadow_count = '0;
  logic [7:0]  shadow_weight_address = '0;
  logic [31:0] shadow_weight_data [8] = '{default: '0};

  // helpers

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] seed_state(input int unsigned value, input int stream);
    logic [31:0] state;
    state = (value * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0) state = 32'h1;
    repeat (4) void'(next_random(state));
    return state;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    if (address == CONTROL) return "CONTROL";
    if (address == TOKEN_COUNT) return "TOKEN_COUNT";
    if (address == STATUS) return "STATUS";
    if (address == WEIGHT_ADDR) return "WEIGHT_ADDR";
    if (address == WEIGHT_COMMIT) return "WEIGHT_COMMIT";
    if (address > WEIGHT_ADDR && address < WEIGHT_COMMIT && address[1:0] == 2'b00)
      return $sformatf("WEIGHT_DATA%0d", (address - WEIGHT_DATA0) >> 2);
    return $sformatf("address %h", address);
  endfunction

  function automatic string status_text(input logic [31:0] status);
    string text;
    text = $sformatf("%h (", status);
    if (status[BUSY]) text = {text, " BUSY"};
    if (status[DONE]) text = {text, " DONE"};
    if (status[ERROR]) text = {text, " ERROR"};
    if (status[CORE_RESET]) text = {text, " CORE_RESET"};
    if (status[WEIGHT_PENDING]) text = {text, " WEIGHT_PENDING"};
    if (status[ERROR_KIND]) text = {text, " ERROR_KIND"};
    if (status[ERROR_MARK]) text = {text, " ERROR_MARK"};
    return {text, " )"};
  endfunction

  // Token order of one job: per block Q and G of 8 queries, then K and V of each tile.
  function automatic logic [1:0] expected_kind(input int index, input int size);
    int block_beats;
    int offset;
    block_beats = 768 + (size / 16) * 1536;
    offset = index % block_beats;
    if (offset < 384) return 2'd0;
    if (offset < 768) return 2'd3;
    offset = (offset - 768) % 1536;
    return offset < 768 ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [31:0] layer_field(input int layer);
    return {26'b0, layer[1:0], 4'b0};
  endfunction

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("tb %10.1f ns  cycle %0d  %s", $realtime, cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // clocks, watchdog and reset tracking

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) clk_rise = $realtime;

  // pick a pclk start that keeps every pclk edge away from the clk edges
  function automatic real pick_apb_offset(input bit moved);
    int half_ps;
    int offset_ps;
    int rest;
    half_ps = int'(core_period * 500.0);
    offset_ps = 3370;
    if (moved) offset_ps = 1000 + int'(next_random(main_random) % 8000);
    rest = offset_ps % half_ps;
    if (rest < half_ps / 5 || rest > half_ps - half_ps / 5) offset_ps += half_ps / 2;
    return offset_ps / 1000.0;
  endfunction

  function automatic real watchdog_ns(input string name);
    if (name == "edges") return 140_000.0;
    if (name == "abort" || name == "stalls" || name == "apb_reset") return 100_000.0;
    if (name == "commit_reset") return 170_000.0;
    if (name == "status_end") return 200_000.0;
    if (name == "workload" || name == "both_resets" || name == "nan_then_clean") return 90_000.0;
    return 70_000.0;
  endfunction

  // The core is in reset from the third rising clk edge after rst_n falls to the third after it rises.
  initial begin : core_reset_tracker
    forever begin
      @(posedge rst_n);
      repeat (3) @(posedge clk);
      core_in_reset = 1'b0;
      @(negedge rst_n);
      repeat (3) @(posedge clk);
      core_in_reset = 1'b1;
    end
  end

  // The APB side is in reset from the second rising pclk edge after presetn falls to the second after it rises.
  initial begin : apb_reset_tracker
    forever begin
      @(posedge presetn);
      repeat (2) @(posedge pclk);
      apb_in_reset = 1'b0;
      @(negedge presetn);
      repeat (2) @(posedge pclk);
      apb_in_reset = 1'b1;
    end
  end

  // check that no port is open while its domain is in reset
  initial begin : core_reset_check
    wait (clocks_running);
    forever begin
      @(negedge clk);
      #(sample_delay);
      if (checks_armed && core_in_reset && (pair_ready !== 1'b0 || token_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("pair_ready %b, token_ready %b, out_valid %b at cycle %0d while the core is in reset",
                       pair_ready, token_ready, out_valid, cycle + 1));
    end
  end

  initial begin : apb_reset_check
    wait (clocks_running);
    forever begin
      @(negedge pclk);
      #(apb_period / 4.0);
      if (checks_armed && apb_in_reset && pready !== 1'b0)
        fail($sformatf("pready %b at %0.1f ns while the APB side is in reset", pready, $realtime));

      // An access phase outside the reset takes no wait state.
      if (checks_armed && !apb_in_reset && psel && penable && pready !== 1'b1)
        fail($sformatf("pready %b in an access phase at %0.1f ns with the APB side out of reset", pready, $realtime));
    end
  end

  // APB master

  // Drive on the falling edge of pclk and sample a quarter period before the rising edge.
  initial begin : apb_master
    forever begin
      @(negedge pclk);
      if (!apb_request) begin
        psel = 1'b0;
        penable = 1'b0;
      end else begin
        // setup phase
        psel = 1'b1;
        penable = 1'b0;
        pwrite = apb_request_write;
        paddr = apb_request_address;
        pwdata = apb_request_data;
        apb_request = 1'b0;

        // access phase until pready
        @(negedge pclk);
        penable = 1'b1;
        apb_wait = 0;
        #(apb_period / 4.0);
        while (pready !== 1'b1) begin
          apb_wait++;
          if (apb_wait > 64)
            fail($sformatf("APB access to %s never completed", register_name(paddr)));
          @(negedge pclk);
          #(apb_period / 4.0);
        end
        apb_response_data = prdata;
        apb_response_error = pslverr === 1'b1;
        apb_response = 1'b1;
      end
    end
  end

  // The access completes on the rising pclk edge after this task returns.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_response = 1'b0;
    apb_request = 1'b1;
    wait (apb_response);
    apb_response = 1'b0;
    read_data = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic update_shadow(input logic [11:0] address, input logic [31:0] data);
    if (address == CONTROL && !data[1]) shadow_layer = data[5:4];
    if (address == TOKEN_COUNT) shadow_count = data[12:0];
    if (address == WEIGHT_ADDR) shadow_weight_address = data[7:0];
    if (address >= WEIGHT_DATA0 && address < WEIGHT_COMMIT) shadow_weight_data[(address - WEIGHT_DATA0) >> 2] = data;
  endtask

  task automatic clear_shadow();
    shadow_layer = '0;
    shadow_count = '0;
    shadow_weight_address = '0;
    for (int k = 0; k < 8; k++) shadow_weight_data[k] = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit refused = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, address, data, ignored, error);
    if (error != refused)
      fail($sformatf("write of %h to %s %s", data, register_name(address),
                     error ? "ended with pslverr" : "was accepted where pslverr is required"));
    if (!error) update_shadow(address, data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit refused = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error != refused)
      fail($sformatf("read of %s %s", register_name(address),
                     error ? "ended with pslverr" : "was accepted where pslverr is required"));
  endtask

  task automatic read_status();
    apb_read(STATUS, last_status);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
  endtask

  task automatic check_registers();
    expect_register(CONTROL, layer_field(shadow_layer));
    expect_register(TOKEN_COUNT, {19'b0, shadow_count});
    expect_register(WEIGHT_ADDR, {24'b0, shadow_weight_address});
    for (int k = 0; k < 8; k++) expect_register(WEIGHT_DATA0 + 12'(4 * k), shadow_weight_data[k]);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    for (int attempt = 0; attempt < reads; attempt++) begin
      read_status();
      if ((last_status & mask) == value) return;
    end
    fail($sformatf("%s: STATUS stays %s", what, status_text(last_status)));
  endtask

  // west port drivers

  // Each driver offers on the falling clk edge and samples the handshake a quarter period later.
  initial begin : pair_driver
    wait (clocks_running);
    forever begin
      @(negedge clk);
      if (pair_taken) pair_valid = 1'b0;
      if (!pair_valid) offer_pair();
      #(sample_delay);
      pair_taken = pair_valid && pair_ready === 1'b1;
      if (pair_taken) begin
        if (pair_offer >= 0) begin
          pair_accept_cycle[pair_offer] = cycle + 1;
          pair_accepted++;
        end
        pair_last_accept = cycle + 1;
      end
    end
  end

  task automatic offer_pair();
    logic [31:0] roll;
    bit gap;
    roll = next_random(pair_random);
    gap = (roll % 100) < pair_gap_percent;
    pair_offer = -1;

    // pause ahead of some elements and leave the others back to back
    if (pair_enabled && pair_pause_percent > 0 && pair_next > 0 && pair_next % 16 == 0 &&
        pair_next != pair_pause_checked) begin
      pair_pause_checked = pair_next;
      if (int'(roll[31:25]) % 100 < pair_pause_percent) pair_pause = 1 + int'(roll[23:18]);
    end
    if (pair_pause > 0) begin
      pair_pause--;
      gap = 1'b1;
    end
    if (pair_junk > 0 && !gap) begin
      pair_junk--;
      pair_valid = 1'b1;
      pair_first = 1'b0;
      pair_data = {next_random(pair_random), next_random(pair_random)};
    end else if (pair_random_mode && roll[8]) begin
      pair_valid = 1'b1;
      pair_first = roll[11:9] == 3'b111;
      pair_data = {next_random(pair_random), next_random(pair_random)};
    end else if (pair_enabled && !gap && pair_next < pair_total && pair_next < pair_limit) begin
      pair_valid = 1'b1;
      pair_first = pair_next == 0 || pair_next == pair_mark_error;
      pair_data = pair_words[pair_next];
      pair_offer = pair_next;
      pair_next++;
    end else begin
      // keep noise on idle lines so that nothing is taken without valid
      pair_first = roll[12];
      pair_data = {next_random(pair_random), next_random(pair_random)};
    end
  endtask

  initial begin : token_driver
    wait (clocks_running);
    forever begin
      @(negedge clk);
      if (token_taken) token_valid = 1'b0;
      if (!token_valid) offer_token();
      #(sample_delay);
      token_taken = token_valid && token_ready === 1'b1;
      if (token_taken) begin
        if (token_offer >= 0) begin
          token_accept_cycle[token_offer] = cycle + 1;
          token_accepted++;
        end
        token_last_accept = cycle + 1;
      end
    end
  end

  task automatic offer_token();
    logic [31:0] roll;
    bit gap;
    roll = next_random(token_random);
    gap = (roll % 100) < token_gap_percent;
    token_offer = -1;
    if (token_junk > 0 && !gap) begin
      token_junk--;
      token_valid = 1'b1;
      token_first = 1'b0;
      token_kind = roll[14:13];
      token_data = {next_random(token_random), next_random(token_random)};
    end else if (token_random_mode && roll[8]) begin
      token_valid = 1'b1;
      token_first = roll[11:9] == 3'b111;
      token_kind = roll[14:13];
      token_data = {next_random(token_random), next_random(token_random)};
    end else if (token_enabled && !gap && token_next < token_total && token_next < token_limit) begin
      token_valid = 1'b1;
      token_first = token_next == 0 || token_next == token_mark_error;
      token_kind = token_words[token_next][65:64];
      if (token_next == token_kind_error) token_kind = token_kind + 2'd1;
      token_data = token_words[token_next][63:0];
      token_offer = token_next;
      token_next++;
    end else begin
      token_first = roll[12];
      token_kind = roll[14:13];
      token_data = {next_random(token_random), next_random(token_random)};
    end
  endtask

  // east port monitor

  function automatic bit next_out_ready();
    logic [31:0] roll;
    roll = next_random(out_random);
    if (out_ready_mode == 0) return 1'b1;
    if (out_ready_mode == 2) return roll[0];
    if (out_ready_mode == 3) return 1'b0;

    // Back-pressure comes in segments: long holds, random toggling, open stretches and short holds.
    if (out_segment == 0) begin
      out_segment_kind = roll[1:0];
      case (out_segment_kind)
        0: out_segment = 64 + int'(roll[10:2]);
        1: out_segment = 32 + int'(roll[9:2]);
        2: out_segment = 16 + int'(roll[9:2]);
        default: out_segment = 1 + int'(roll[5:2]);
      endcase
    end
    out_segment--;
    case (out_segment_kind)
      0: return 1'b0;
      1: return roll[20];
      2: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin : output_monitor
    wait (clocks_running);
    forever begin
      @(negedge clk);
      out_ready = next_out_ready();
      #(sample_delay);
      if (checks_armed) check_output_cycle();
    end
  end

  task automatic check_output_cycle();
    // check the hold rule for a beat not yet taken
    if (out_held && !core_in_reset && !out_exempt && !out_ignore &&
        (out_valid !== 1'b1 || out_data !== out_held_data || out_first !== out_held_first))
      fail($sformatf("out beat changed while stalled at cycle %0d: held %h first %b, now valid %b data %h first %b",
                     cycle + 1, out_held_data, out_held_first, out_valid, out_data, out_first));

    if (out_valid === 1'b1 && out_ready) take_output_beat();
    out_held = out_valid === 1'b1 && !out_ready;
    out_held_data = out_data;
    out_held_first = out_first;
  endtask

  task automatic take_output_beat();
    logic [63:0] expected;
    bit first;
    string text;
    if (out_ignore) return;
    if (!out_expecting || out_count >= out_total)
      fail($sformatf("output beat %h at cycle %0d with no beat expected (%0d of %0d taken)",
                     out_data, cycle + 1, out_count, out_total));
    expected = expected_words[out_count];
    first = out_count == 0;
    if (out_data !== expected || out_first !== first) begin
      for (int lane = 0; lane < 4; lane++)
        if (out_data[16 * lane +: 16] !== expected[16 * lane +: 16])
          out_partition_mismatches[(4 * (out_count % 96) + lane) / 96]++;
      text = $sformatf("cycle %0d, beat %0d (query %0d, dimensions %0d to %0d): expected %h first %b, got %h first %b",
                       cycle + 1, out_count, out_count / 96, 4 * (out_count % 96), 4 * (out_count % 96) + 3,
                       expected, first, out_data, out_first);
      out_mismatches++;
      if (out_mismatches == 1) out_first_mismatch = text;
      if (out_mismatches <= 8) $display("tb mismatch at %s", text);
      if (out_mismatches >= out_mismatch_limit)
        fail($sformatf("%0d output beats differ, the first at %s", out_mismatches, out_first_mismatch));
    end
    out_accept_cycle[out_count] = cycle + 1;
    out_count++;
    if (out_count % 512 == 0 && out_count < out_total) note($sformatf("%0d output beats checked", out_count));
  endtask

  // cases, weights and jobs

  task automatic use_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int k = 0; k < 5; k++) config_words[k] = '0;
    $readmemh({folder, "config.hex"}, config_words);
    case_name = name;
    case_size = int'(config_words[0]);
    case_layer = int'(config_words[1]);
    case_token_beats = int'(config_words[2]);
    case_pair_beats = int'(config_words[3]);
    case_output_beats = int'(config_words[4]);

    // check the sizes against the stream formats
    if (case_size < 16 || case_size % 16 != 0 || case_layer > 3)
      fail($sformatf("case %s: N %0d or layer %0d out of range", name, case_size, case_layer));
    if (case_token_beats != case_size / 8 * (768 + case_size / 16 * 1536) || case_pair_beats != case_size * case_size * 16 ||
        case_output_beats != case_size * 96)
      fail($sformatf("case %s: beat counts %0d, %0d, %0d do not fit N %0d", name, case_token_beats, case_pair_beats,
                     case_output_beats, case_size));
    if (case_token_beats > BEAT_CAPACITY || case_pair_beats > BEAT_CAPACITY || case_output_beats > OUTPUT_CAPACITY)
      fail($sformatf("case %s is larger than the bench holds", name));

    $readmemh({folder, "weights.hex"}, weight_words);
    $readmemh({folder, "tokens.hex"}, token_words);
    $readmemh({folder, "pair.hex"}, pair_words);
    $readmemh({folder, "expected.hex"}, expected_words);

    // check the token kinds of the case itself
    for (int index = 0; index < case_token_beats; index++)
      if (token_words[index][65:64] !== expected_kind(index, case_size) || token_words[index][67:66] !== 2'b00)
        fail($sformatf("case %s: token beat %0d has kind %h", name, index, token_words[index][67:64]));
    note($sformatf("case %s: N %0d, layer %0d, %0d token, %0d pair and %0d output beats", name, case_size, case_layer,
                   case_token_beats, case_pair_beats, case_output_beats));
  endtask

  function automatic logic [31:0] weight_address(input int word);
    return {24'b0, 2'(word / 16), 2'(case_layer), 4'(word % 16)};
  endfunction

  // The access right after a commit meets the pending word, since the acknowledge needs two pclk edges to return.
  task automatic commit_weight(input int word, input int probe);
    apb_write(WEIGHT_ADDR, weight_address(word));
    for (int k = 0; k < 8; k++) apb_write(WEIGHT_DATA0 + 12'(4 * k), weight_words[word][32 * k +: 32]);
    apb_write(WEIGHT_COMMIT, 32'h1);
    case (probe)
      1: apb_write(WEIGHT_ADDR, 32'hFF, 1'b1);
      2: apb_write(WEIGHT_DATA0 + 12'd12, ~weight_words[word][127:96], 1'b1);
      3: apb_write(WEIGHT_COMMIT, 32'h1, 1'b1);
      4: apb_write(CONTROL, ABORT);
      default: begin
        read_status();
        if (!last_status[WEIGHT_PENDING])
          fail($sformatf("WEIGHT_PENDING not set after the commit of word %0d: STATUS %s", word, status_text(last_status)));
      end
    endcase
    wait_status(32'h1 << WEIGHT_PENDING, 0, 16, $sformatf("commit of weight word %0d", word));
  endtask

  task automatic load_weights();
    note($sformatf("loading 64 weight words of layer %0d", case_layer));
    for (int word = 0; word < 64; word++) commit_weight(word, 0);
    note("weights loaded");
  endtask

  // A stuck layer bit of the weight memory only shows when the aliased layer holds other words.
  task automatic load_neighbour_layers();
    logic [255:0] word;
    int layer;
    for (int flip = 1; flip <= 2; flip++) begin
      layer = case_layer ^ flip;
      note($sformatf("writing inverted words into layer %0d", layer));
      for (int partition = 0; partition < 4; partition++) begin
        word = ~weight_words[16 * partition];
        apb_write(WEIGHT_ADDR, {24'b0, 2'(partition), 2'(layer), 4'd0});
        for (int k = 0; k < 8; k++) apb_write(WEIGHT_DATA0 + 12'(4 * k), word[32 * k +: 32]);
        apb_write(WEIGHT_COMMIT, 32'h1);
        wait_status(32'h1 << WEIGHT_PENDING, 0, 16, $sformatf("commit into layer %0d", layer));
      end
    end
  endtask

  task automatic launch_streams(input int junk);
    pair_total = case_pair_beats;
    pair_next = 0;
    pair_limit = case_pair_beats;
    pair_junk = junk;
    pair_mark_error = -1;
    pair_accepted = 0;
    pair_enabled = 1'b1;
    token_total = case_token_beats;
    token_next = 0;
    token_limit = case_token_beats;
    token_junk = junk;
    token_mark_error = -1;
    token_kind_error = -1;
    token_accepted = 0;
    token_enabled = 1'b1;
  endtask

  task automatic stop_streams();
    pair_enabled = 1'b0;
    token_enabled = 1'b0;
  endtask

  task automatic expect_outputs();
    out_count = 0;
    out_total = case_output_beats;
    out_mismatches = 0;
    for (int partition = 0; partition < 4; partition++) out_partition_mismatches[partition] = 0;
    out_first_mismatch = "";
    out_expecting = 1'b1;
  endtask

  // Offer no marked beat until the START has had time to reach the core.
  task automatic start_job(input int junk, input string label);
    apb_write(TOKEN_COUNT, case_size);
    apb_write(CONTROL, layer_field(case_layer));
    expect_outputs();
    apb_write(CONTROL, layer_field(case_layer) | START);
    read_status();
    if (!last_status[BUSY]) fail($sformatf("%s: BUSY not set after START, STATUS %s", label, status_text(last_status)));
    repeat (2) @(posedge pclk);
    launch_streams(junk);
    note($sformatf("%s started (case %s, %0d junk beats ahead of the markers)", label, case_name, junk));
  endtask

  // With keep_going set, differing output beats are left in out_mismatches for the caller.
  task automatic finish_job(input string label, input bit keep_going = 1'b0);
    longint quiet_since;
    int activity;
    quiet_since = cycle;
    activity = -1;

    // wait for every output beat
    while (out_count < out_total) begin
      wait_cycles(16);
      if (pair_accepted + token_accepted + out_count != activity) begin
        activity = pair_accepted + token_accepted + out_count;
        quiet_since = cycle;
      end else if (cycle - quiet_since > STALL_LIMIT) begin
        fail($sformatf("%s stalled: pair beat %0d of %0d, token beat %0d of %0d, output beat %0d of %0d taken",
                       label, pair_accepted, pair_total, token_accepted, token_total, out_count, out_total));
      end
    end
    if (out_mismatches > 0 && !keep_going)
      fail($sformatf("%s: %0d of %0d output beats differ, the first at %s", label, out_mismatches, out_total, out_first_mismatch));
    if (pair_accepted != pair_total || token_accepted != token_total)
      fail($sformatf("%s ended with %0d of %0d pair and %0d of %0d token beats taken", label, pair_accepted, pair_total,
                     token_accepted, token_total));

    // check the status once the job is over
    wait_status(32'h1 << BUSY, 0, 12, $sformatf("%s end", label));
    if (!last_status[DONE] || last_status[ERROR])
      fail($sformatf("%s: STATUS %s after the last output beat", label, status_text(last_status)));
    wait_cycles(32);
    out_expecting = 1'b0;
    stop_streams();
    if (out_mismatches > 0) note($sformatf("%s done, %0d of %0d output beats differ", label, out_mismatches, out_total));
    else note($sformatf("%s done, %0d output beats match", label, out_total));
  endtask

  task automatic abort_job(input string label);
    out_exempt = 1'b1;
    apb_write(CONTROL, ABORT);
    wait_status(32'h1 << BUSY, 0, 12, $sformatf("abort of %s", label));
    if (last_status & (32'h1 << DONE | 32'h1 << ERROR | 32'h1 << ERROR_KIND | 32'h1 << ERROR_MARK))
      fail($sformatf("abort of %s leaves STATUS %s", label, status_text(last_status)));
    out_expecting = 1'b0;
    stop_streams();
    wait_cycles(8);
    out_exempt = 1'b0;
    note($sformatf("%s aborted", label));
  endtask

  // resets

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);

    // release each reset between the edges of its own clock
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait (!core_in_reset && !apb_in_reset);
    checks_armed = 1'b1;
    wait_status(32'hFFFF_FFFF, 0, 8, "STATUS after power-on reset");
    note("out of reset");
  endtask

  task automatic pulse_resets(input bit core, input bit apb);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(RESET_LENGTH);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  task automatic recover_from_resets(input bit core, input bit apb);
    wait (!core_in_reset && !apb_in_reset);
    if (apb) clear_shadow();
    wait_status(32'h1 << CORE_RESET, 0, 12, "end of the reset");
  endtask

  // Run a job that a START left behind through an APB reset, or abort it.
  task automatic settle_started_job(input bit run, input string label);
    if (run) begin
      expect_outputs();
      launch_streams(1);
      note($sformatf("%s started before the APB reset", label));
      finish_job(label);
    end else begin
      abort_job(label);
    end
  endtask

  // Land the resets in each core cycle around the pclk edge that writes a START or WEIGHT_COMMIT.
  task automatic step_resets(input bit commit, input bit core, input bit apb, output bit job_checked);
    string label;
    string request;
    int word;
    job_checked = 1'b0;
    if (core && apb) label = "both resets";
    else if (core) label = "core reset";
    else label = "APB reset";
    if (commit) request = "WEIGHT_COMMIT";
    else request = "START";
    note($sformatf("%s stepped through %0d core cycles of the %s crossing", label, STEPS, request));
    for (int step = 0; step < STEPS; step++) begin
      word = (step * 37) % 64;

      // write the request
      if (commit) begin
        if (apb || step == 0) begin
          apb_write(WEIGHT_ADDR, weight_address(word));
          for (int k = 0; k < 8; k++) apb_write(WEIGHT_DATA0 + 12'(4 * k), weight_words[word][32 * k +: 32]);
        end
        apb_write(WEIGHT_COMMIT, 32'h1);
      end else begin
        if (shadow_count != 13'(case_size)) apb_write(TOKEN_COUNT, case_size);
        if (shadow_layer != 2'(case_layer)) apb_write(CONTROL, layer_field(case_layer));
        apb_write(CONTROL, layer_field(case_layer) | START);
      end

      // Assert the resets mid-cycle, starting just before the completing pclk edge, which the APB side still sees.
      @(negedge clk);
      repeat (step) @(negedge clk);
      pulse_resets(core, apb);
      recover_from_resets(core, apb);

      // check what the request left behind, keeping DONE of an earlier job through an APB reset alone
      read_status();
      if (last_status[WEIGHT_PENDING] || last_status[ERROR] || (core && last_status[DONE]))
        fail($sformatf("%s at step %0d of the %s crossing leaves STATUS %s", label, step, request, status_text(last_status)));
      if (last_status[BUSY]) begin
        if (core) fail($sformatf("a job runs after the %s at step %0d of the START crossing", label, step));
        settle_started_job(!job_checked, $sformatf("job of the START at APB reset step %0d", step));
        job_checked = 1'b1;
      end
      if (apb) begin
        expect_register(CONTROL, 32'h0);
        expect_register(commit ? WEIGHT_ADDR : TOKEN_COUNT, 32'h0);
      end
    end
    if (apb) check_registers();
  endtask

  // tests

  // Both west streams run without gaps and the east port is always ready.
  task automatic test_workload();
    int elements;
    int tiles;
    int first_element;
    longint spacing;
    longint latency;
    longint worst;
    int worst_query;
    int last_beat;
    real pair_cycles;

    use_case("workload");
    load_weights();
    start_job(0, "workload job");
    finish_job("workload job");

    // measure the pair element interval from the second block on
    elements = case_size * case_size;
    first_element = 8 * case_size;
    pair_cycles = real'(pair_accept_cycle[16 * (elements - 1)] - pair_accept_cycle[16 * first_element]) /
                  real'(elements - 1 - first_element);

    // find the closest accepted pair beats
    spacing = pair_accept_cycle[1] - pair_accept_cycle[0];
    for (int beat = 1; beat + 1 < case_pair_beats; beat++)
      if (pair_accept_cycle[beat + 1] - pair_accept_cycle[beat] < spacing)
        spacing = pair_accept_cycle[beat + 1] - pair_accept_cycle[beat];

    // measure each query's latency from its last pair beat
    tiles = case_size / 16;
    worst = 0;
    worst_query = 0;
    for (int query = 0; query < case_size; query++) begin
      last_beat = 16 * ((((query / 8) * tiles + tiles - 1) * 8 + query % 8) * 16 + 15) + 15;
      latency = out_accept_cycle[96 * query] - pair_accept_cycle[last_beat];
      if (latency > worst) begin
        worst = latency;
        worst_query = query;
      end
    end

    $display("FIGURE pair_cycles %0.3f", pair_cycles);
    $display("FIGURE lanes %0d", spacing > 0 ? 32 / spacing : 0);
    $display("FIGURE latency_cycles %0d", worst);
    note($sformatf("pair element every %0.3f cycles, pair beats %0d cycles apart at best, worst latency %0d cycles (query %0d)",
                   pair_cycles, spacing, worst, worst_query));
    if (worst > LATENCY_LIMIT)
      fail($sformatf("query %0d: %0d cycles from its last pair beat to its first output beat, over %0d", worst_query, worst,
                     LATENCY_LIMIT));

    // hold the pair port to one beat every 32/L cycles once the first tile is in
    if (spacing != BEAT_CYCLES || pair_cycles > real'(16 * BEAT_CYCLES) + 0.001)
      fail($sformatf("pair port takes an element every %0.3f cycles and beats %0d cycles apart, expected %0d and %0d",
                     pair_cycles, spacing, 16 * BEAT_CYCLES, BEAT_CYCLES));
  endtask

  task automatic test_stalls();
    use_case("small");
    load_weights();
    pair_gap_percent = 25;
    token_gap_percent = 25;
    out_ready_mode = 1;
    start_job(3, "job under back-pressure");
    finish_job("job under back-pressure");

    // run the directed case under the same traffic
    use_case("directed");
    load_weights();
    start_job(2, "directed job under back-pressure");
    finish_job("directed job under back-pressure");
  endtask

  // Poll STATUS until CORE_RESET reads 1, read it again in the first pclk cycle after the core reset, then wait for it to clear.
  task automatic watch_core_reset_status();
    int reads;
    reads = 0;
    do begin
      read_status();
      reads++;
      if (reads > 12) fail("CORE_RESET never reads 1 during the core reset");
    end while (!last_status[CORE_RESET]);
    if (last_status[BUSY] || last_status[WEIGHT_PENDING])
      fail($sformatf("STATUS %s during the core reset", status_text(last_status)));

    wait (!core_in_reset);
    read_status();
    if (last_status[BUSY] || last_status[WEIGHT_PENDING])
      fail($sformatf("STATUS %s in the first pclk cycle after the core reset", status_text(last_status)));
    wait_status(32'hFFFF_FFFF, 0, 12, "STATUS after the core reset");
  endtask

  // Offer a beat on both west ports in the first cycle after the core leaves reset.
  task automatic probe_after_core_reset();
    wait (core_in_reset);
    out_expecting = 1'b0;
    wait (!core_in_reset);
    stop_streams();
    pair_junk = 2;
    token_junk = 2;
    @(negedge clk);
    #(sample_delay + core_period / 8.0);
    if (!(pair_valid && pair_ready === 1'b0 && token_valid && token_ready === 1'b0))
      fail($sformatf("cycle %0d, the first after the core reset: pair valid %b ready %b, token valid %b ready %b",
                     cycle + 1, pair_valid, pair_ready, token_valid, token_ready));
    note("both west ports hold the beats offered in the first cycle after the core reset");
  endtask

  task automatic test_core_reset();
    int target;
    bit job_checked;
    use_case("small");
    load_weights();

    // reset the core in the middle of a job
    start_job(1, "job cut by the core reset");
    target = 200 + int'(next_random(main_random) % 1200);
    wait (pair_accepted >= target);

    // Hold a beat at the east port, which must then stay unchanged until the third edge of the reset.
    out_ready_mode = 3;
    wait (out_held);
    wait_cycles(int'(next_random(main_random) % 8));
    note("core reset during the job, with an output beat held");
    @(negedge clk);
    fork
      pulse_resets(1'b1, 1'b0);
      watch_core_reset_status();
      probe_after_core_reset();
    join
    out_ready_mode = 0;
    check_registers();

    // reset the core while requests cross
    step_resets(1'b0, 1'b1, 1'b0, job_checked);
    step_resets(1'b1, 1'b1, 1'b0, job_checked);

    // run a clean job on the weights kept through the resets
    start_job(2, "job after the core resets");
    finish_job("job after the core resets");
  endtask

  task automatic test_apb_reset();
    int target;
    bit job_checked;
    use_case("small");
    load_weights();
    start_job(1, "job across the APB reset");
    target = 96 * (2 + int'(next_random(main_random) % 6));
    wait (out_count >= target);

    // Write ABORT so that it completes on the last pclk edge before the APB side enters reset, and
    // release the reset just after a rising pclk edge. The abort has not reached the core, so the job goes on.
    note("APB reset during the job, on an ABORT write");
    @(posedge pclk);
    #(2.0);
    fork
      apb_write(CONTROL, ABORT);
      pulse_resets(1'b0, 1'b1);
    join
    clear_shadow();

    // access in the first pclk cycle after the release
    expect_register(TOKEN_COUNT, 32'h0);
    check_registers();
    read_status();
    if (!last_status[BUSY] || last_status[DONE])
      fail($sformatf("STATUS %s after the APB reset, expected the job still running", status_text(last_status)));
    finish_job("job across the APB reset");

    // refuse START with the cleared N
    apb_write(CONTROL, START, 1'b1);

    // drop a START that the APB reset meets before it leaves for the core
    apb_write(TOKEN_COUNT, case_size);
    @(posedge pclk);
    #(2.0);
    fork
      apb_write(CONTROL, layer_field(case_layer) | START);
      pulse_resets(1'b0, 1'b1);
    join
    clear_shadow();
    wait (!apb_in_reset);
    wait_cycles(64);
    read_status();
    if (last_status & ~(32'h1 << DONE))
      fail($sformatf("STATUS %s after an APB reset that met a START on its way, expected the START dropped",
                     status_text(last_status)));

    // Reset the APB side while requests cross. The first job that a START
    // carries through the reset is run to the end, which also checks the weights.
    step_resets(1'b1, 1'b0, 1'b1, job_checked);
    step_resets(1'b0, 1'b0, 1'b1, job_checked);
    if (!job_checked) begin
      start_job(2, "job after the APB resets");
      finish_job("job after the APB resets");
    end
  endtask

  task automatic random_apb_access();
    logic [31:0] roll;
    logic [31:0] value;
    logic [31:0] ignored;
    bit error;
    roll = next_random(main_random);
    value = next_random(main_random);
    case (roll % 10)
      0: apb_access(1'b1, TOKEN_COUNT, 32'(16 * (1 + roll[7:4])), ignored, error);
      1: apb_access(1'b1, CONTROL, {value[31:6], value[5:4], 4'b0001}, ignored, error);
      2: apb_access(1'b1, CONTROL, ABORT, ignored, error);
      3: apb_access(1'b1, CONTROL, {26'b0, value[5:4], 4'b0}, ignored, error);
      4: apb_access(1'b1, WEIGHT_ADDR, value, ignored, error);
      5: apb_access(1'b1, WEIGHT_DATA0 + 12'(4 * roll[6:4]), value, ignored, error);
      6: apb_access(1'b1, WEIGHT_COMMIT, value, ignored, error);
      7: apb_access(1'b0, 12'(4 * (roll[7:4] % 13)), 32'h0, ignored, error);
      8: apb_access(roll[8], 12'h034 + 12'(4 * roll[15:9]), value, ignored, error);
      default: apb_access(1'b1, STATUS, value, ignored, error);
    endcase
  endtask

  // Random traffic on every port, then both resets together at their minimum length.
  task automatic random_start();
    int accesses;
    note("random traffic on every port");
    out_ignore = 1'b1;
    out_ready_mode = 2;
    pair_random_mode = 1'b1;
    token_random_mode = 1'b1;
    accesses = 16 + int'(next_random(main_random) % 24);
    repeat (accesses) random_apb_access();
    wait_cycles(int'(next_random(main_random) % 64));
    @(negedge clk);
    pair_random_mode = 1'b0;
    token_random_mode = 1'b0;
    note("both resets from the random state");
    pulse_resets(1'b1, 1'b1);
    recover_from_resets(1'b1, 1'b1);
    out_ready_mode = 0;
    out_ignore = 1'b0;
    if (last_status != 0) fail($sformatf("STATUS %s after both resets", status_text(last_status)));
    check_registers();
  endtask

  task automatic test_both_resets();
    bit job_checked;
    use_case("small");
    random_start();
    load_weights();
    step_resets(1'b0, 1'b1, 1'b1, job_checked);
    step_resets(1'b1, 1'b1, 1'b1, job_checked);
    start_job(2, "job after both resets");
    finish_job("job after both resets");
  endtask

  task automatic test_registers();
    int bad_sizes [5] = '{0, 8, 24, 4112, 8176};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0};
    logic [11:0] unmapped [4] = '{12'h034, 12'h040, 12'h7FC, 12'hFFC};
    logic [31:0] value;
    use_case("clean");

    // check the reset values
    note("reset values");
    check_registers();
    expect_register(STATUS, 32'h0);
    expect_register(WEIGHT_COMMIT, 32'h0);

    // refuse STATUS writes and unmapped addresses
    note("refused addresses");
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    expect_register(STATUS, 32'h0);
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("refused read of %h returns %h", unmapped[k], value));
      apb_write(unmapped[k], patterns[k], 1'b1);
    end

    // write and read back every field
    note("register fields");
    foreach (patterns[k]) begin
      apb_write(TOKEN_COUNT, patterns[k]);
      apb_write(WEIGHT_ADDR, patterns[k]);
      for (int index = 0; index < 8; index++) apb_write(WEIGHT_DATA0 + 12'(4 * index), patterns[k] ^ 32'(index));
      check_registers();
    end
    apb_write(CONTROL, 32'hFFFF_FFCC);
    expect_register(CONTROL, 32'h0);
    apb_write(CONTROL, 32'hFFFF_FFFC);
    expect_register(CONTROL, 32'h30);
    apb_write(CONTROL, layer_field(1));
    apb_write(CONTROL, ABORT | layer_field(2));
    expect_register(CONTROL, layer_field(1));
    read_status();
    if (last_status != 0) fail($sformatf("ABORT while idle leaves STATUS %s", status_text(last_status)));

    // refuse START for each N out of range, then take the largest N and abort it
    note("START with N out of range");
    foreach (bad_sizes[k]) begin
      apb_write(TOKEN_COUNT, bad_sizes[k]);
      apb_write(CONTROL, layer_field(1) | START, 1'b1);
    end
    read_status();
    if (last_status[BUSY]) fail("a refused START set BUSY");
    apb_write(TOKEN_COUNT, 4096);
    apb_write(CONTROL, layer_field(1) | START);
    read_status();
    if (!last_status[BUSY]) fail("START with N 4096 did not set BUSY");
    abort_job("job of 4096 tokens");

    // load weights, meeting each commit with another access
    note($sformatf("loading 64 weight words of layer %0d, with accesses during WEIGHT_PENDING", case_layer));
    for (int word = 0; word < 64; word++) begin
      commit_weight(word, word < 5 ? word : 0);
      if (word >= 1 && word <= 3) check_registers();
    end
    note("weights loaded");

    // start a job and refuse a second START in flight
    apb_write(TOKEN_COUNT, case_size);
    apb_write(CONTROL, layer_field(case_layer));
    expect_outputs();
    apb_write(CONTROL, layer_field(case_layer) | START);
    apb_write(CONTROL, layer_field(case_layer) | START, 1'b1);
    repeat (2) @(posedge pclk);
    launch_streams(2);
    note("job with register accesses started");

    // access the registers while the job runs
    wait (pair_accepted >= 400);
    apb_write(CONTROL, layer_field(case_layer) | START, 1'b1);
    apb_write(CONTROL, layer_field(case_layer ^ 1), 1'b1);
    apb_write(CONTROL, layer_field(case_layer));
    apb_write(WEIGHT_COMMIT, 32'h1, 1'b1);
    read_status();
    if (last_status[WEIGHT_PENDING] || !last_status[BUSY])
      fail($sformatf("STATUS %s after a refused WEIGHT_COMMIT", status_text(last_status)));
    apb_write(WEIGHT_ADDR, 32'h3F);
    apb_write(WEIGHT_DATA0 + 12'd20, 32'h1234_5678);
    apb_write(TOKEN_COUNT, 32);
    expect_register(TOKEN_COUNT, 32);
    apb_write(TOKEN_COUNT, 8);
    check_registers();
    finish_job("job with register accesses");

    // refuse START with the N written during the job
    apb_write(CONTROL, layer_field(case_layer) | START, 1'b1);

    // access the registers while the core is held in reset
    note("accesses during a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_status(32'h1 << CORE_RESET, 32'h1 << CORE_RESET, 8, "CORE_RESET");
    if (last_status[BUSY] || last_status[WEIGHT_PENDING])
      fail($sformatf("STATUS %s in a core reset", status_text(last_status)));
    apb_write(TOKEN_COUNT, case_size);
    apb_write(CONTROL, layer_field(case_layer) | START, 1'b1);
    apb_write(CONTROL, layer_field(case_layer ^ 2), 1'b1);
    apb_write(WEIGHT_COMMIT, 32'h1, 1'b1);
    apb_write(CONTROL, ABORT);
    read_status();
    if (last_status != 32'h1 << CORE_RESET) fail($sformatf("STATUS %s in a core reset", status_text(last_status)));
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(32'hFFFF_FFFF, 0, 12, "STATUS after the core reset");
    check_registers();
  endtask

  // Hold the pair stream before key 15 of row 1, release that element alone and write ABORT a set number of
  // core cycles later. The write starts on a pclk edge, so the release is moved within the pclk period. Leads
  // of 4 to 12 cycles let the flush meet the element at each stage of the projectors' finishing pipeline.
  // Query 0 is checked first in every job, so that state left by the abort before shows there.
  task automatic abort_in_flow(input int lead);
    int edges;
    string label;
    label = $sformatf("job aborted %0d cycles after its last element", lead);
    edges = (lead + 7) / 8;
    start_job(1, label);
    pair_limit = 16 * 31;
    wait (pair_accepted >= pair_limit);
    for (int count = 0; count < 4000 && out_count < 96; count++) @(posedge clk);
    if (out_count < 96 || out_mismatches > 0)
      fail($sformatf("%s: query 0 gives %0d output beats, %0d of them wrong", label, out_count, out_mismatches));
    wait_cycles(200);
    @(posedge pclk);
    fork
      begin
        repeat (8 * edges - lead) @(negedge clk);
        pair_limit = 16 * 32;
      end
      begin
        repeat (edges) @(posedge pclk);
        abort_job(label);
      end
    join
  endtask

  task automatic test_abort();
    longint error_cycle;
    int outputs_before;
    use_case("small");
    load_weights();

    // stop offering pairs in the middle of a tile and abort
    start_job(2, "job stalled mid-tile");
    pair_limit = 16 * (37 + int'(next_random(main_random) % 40)) + 6;
    wait (pair_accepted >= pair_limit);
    wait_cycles(400);
    read_status();
    if (!last_status[BUSY] || last_status[DONE]) fail($sformatf("stalled job shows STATUS %s", status_text(last_status)));
    abort_job("job stalled mid-tile");
    wait_cycles(64);

    // abort while the last key of a row crosses the projectors
    for (int lead = 4; lead <= 12; lead += 2) abort_in_flow(lead);
    start_job(2, "job after the aborts");
    finish_job("job after the aborts");

    // send a token beat of the wrong kind while pairs flow
    start_job(1, "job with a token_kind error");
    token_limit = 768 + 1536 + 40;
    wait (pair_accepted >= 600);
    token_kind_error = token_limit;
    token_limit = token_total;
    wait (token_accepted > token_kind_error);
    error_cycle = token_accept_cycle[token_kind_error];
    note($sformatf("token beat %0d of the wrong kind taken at cycle %0d", token_kind_error, error_cycle));

    // check that both west ports close and the output stops
    wait_cycles(300);
    outputs_before = out_count;
    if (pair_last_accept > error_cycle || token_last_accept > error_cycle)
      fail($sformatf("west port took a beat at cycle %0d after the token_kind error at cycle %0d",
                     pair_last_accept > token_last_accept ? pair_last_accept : token_last_accept, error_cycle));
    if (!pair_valid || !token_valid) fail("no beat left waiting at the west ports after the error");
    wait_status(32'h1 << ERROR, 32'h1 << ERROR, 8, "ERROR after the token_kind error");
    if (last_status != (32'h1 << BUSY | 32'h1 << ERROR | 32'h1 << ERROR_KIND))
      fail($sformatf("STATUS %s after the token_kind error", status_text(last_status)));
    wait_cycles(200);
    if (out_count != outputs_before || out_valid === 1'b1)
      fail("output continues after the token_kind error");
    if (pair_last_accept > error_cycle || token_last_accept > error_cycle)
      fail("west port took a beat while the job is stopped by the error");
    abort_job("job with a token_kind error");

    // set a stray marker on a later pair beat
    start_job(3, "job with a stray pair_first");
    pair_mark_error = 16 * 5 + 9;
    wait (pair_accepted > pair_mark_error);
    wait_status(32'h1 << ERROR, 32'h1 << ERROR, 8, "ERROR after the stray pair_first");
    if ((last_status & ~(32'h1 << DONE)) != (32'h1 << BUSY | 32'h1 << ERROR | 32'h1 << ERROR_MARK))
      fail($sformatf("STATUS %s after the stray pair_first", status_text(last_status)));
    abort_job("job with a stray pair_first");

    // set a stray marker on a later token beat
    start_job(2, "job with a stray token_first");
    token_mark_error = 100;
    wait (token_accepted > token_mark_error);
    wait_status(32'h1 << ERROR, 32'h1 << ERROR, 8, "ERROR after the stray token_first");
    if ((last_status & ~(32'h1 << DONE)) != (32'h1 << BUSY | 32'h1 << ERROR | 32'h1 << ERROR_MARK))
      fail($sformatf("STATUS %s after the stray token_first", status_text(last_status)));
    abort_job("job with a stray token_first");

    // realign on the markers after the pending beats
    start_job(3, "job after the stream errors");
    finish_job("job after the stream errors");
  endtask

  task automatic test_nan_then_clean();
    use_case("nan");
    load_weights();
    start_job(1, "job with NaN inputs");
    finish_job("job with NaN inputs");
    use_case("clean");
    load_weights();
    start_job(2, "clean job after NaN");
    finish_job("clean job after NaN");
  endtask

  task automatic test_edges();
    use_case("edges");
    load_weights();
    load_neighbour_layers();
    pair_pause_percent = 10;
    start_job(1, "job on edge values");
    finish_job("job on edge values");

    // move the finite heads into partitions 1 and 2, which the weight NaNs of the edges case hide
    use_case("edges_rotated");
    load_weights();
    pair_pause_percent = 0;
    start_job(2, "job on edge values with the heads rotated");

    // Hold the east port from the last pair beat of block 0 while the tokens of the next blocks arrive, so that
    // the Q and G of block 2 must wait for block 0's last outputs to be gated.
    wait (pair_accepted >= 8 * case_size * 16);
    out_ready_mode = 3;
    wait_cycles(3000);
    note($sformatf("east port held for 3000 cycles after block 0, %0d token beats taken", token_accepted));
    out_ready_mode = 0;
    finish_job("job on edge values with the heads rotated");
  endtask

  // write and commit one weight word
  task automatic commit_word(input logic [7:0] address, input logic [255:0] word);
    apb_write(WEIGHT_ADDR, {24'b0, address});
    for (int k = 0; k < 8; k++) apb_write(WEIGHT_DATA0 + 12'(4 * k), word[32 * k +: 32]);
    apb_write(WEIGHT_COMMIT, 32'h1);
    wait_status(32'h1 << WEIGHT_PENDING, 0, 16, $sformatf("commit to weight address %h", address));
  endtask

  // Commit a word on the pclk edge at which the APB side enters reset. The low phase of pclk ahead of the
  // write is stretched once, so that this edge falls phase_ps after a clk edge.
  task automatic cut_commit(input int index, input logic [7:0] address, input logic [255:0] word, input int phase_ps);
    longint core_ps;
    longint edge_ps;
    real commit_edge;
    real measured;

    // load the word
    apb_write(WEIGHT_ADDR, {24'b0, address});
    for (int k = 0; k < 8; k++) apb_write(WEIGHT_DATA0 + 12'(4 * k), word[32 * k +: 32]);

    // place the commit edge three pclk periods after this one
    @(posedge pclk);
    core_ps = longint'(core_period * 1000.0);
    edge_ps = longint'(($realtime - clk_rise) * 1000.0) + 3 * longint'(apb_period * 1000.0);
    apb_stretch = real'(((longint'(phase_ps) - edge_ps) % core_ps + core_ps) % core_ps) / 1000.0;

    // let presetn fall in the commit's setup phase
    @(posedge pclk);
    #(2.0);
    fork
      begin
        apb_write(WEIGHT_COMMIT, 32'h1);
        @(posedge pclk);
        commit_edge = $realtime;
        measured = commit_edge - clk_rise;
        #(apb_period / 4.0);
        if (!apb_in_reset)
          fail($sformatf("commit %0d: the APB side is not in reset after the edge at %0.3f ns", index, commit_edge));
        if (measured * 1000.0 < phase_ps - 1 || measured * 1000.0 > phase_ps + 1)
          fail($sformatf("commit %0d: edge placed %0.3f ns after a clk edge, wanted %0d ps", index, measured, phase_ps));
        note($sformatf("commit %0d to address %h completes at %0.3f ns, %0d ps after a clk edge, as the APB side enters reset",
                       index, address, commit_edge, phase_ps));
      end
      pulse_resets(1'b0, 1'b1);
    join

    // recover and check that the commit is over
    clear_shadow();
    recover_from_resets(1'b0, 1'b1);
    wait_status(32'h1 << WEIGHT_PENDING, 0, 8, $sformatf("commit %0d cut by the APB reset", index));
    if (last_status != 0) fail($sformatf("commit %0d: STATUS %s after the APB reset", index, status_text(last_status)));
    check_registers();
  endtask

  task automatic test_commit_reset();
    string names [4] = '{"nan", "workload", "small", "clean"};
    logic [255:0] layer_words [4][64];
    int inside_layer;
    int outside_layer;
    int layer;
    int partition;
    int word;
    int phase_ps;
    logic [7:0] addresses [16];
    logic [255:0] words [16];
    int phases [16];
    string wrong;
    string parts;

    // load every layer from the case that uses it
    foreach (names[k]) begin
      use_case(names[k]);
      load_weights();
      for (int index = 0; index < 64; index++) layer_words[case_layer][index] = weight_words[index];
      if (names[k] == "small") inside_layer = case_layer;
      if (names[k] == "clean") outside_layer = case_layer;
    end

    // aim the even commits at the small case's layer within 100 ps after a clk edge, the odd ones elsewhere
    for (int index = 0; index < 16; index++) begin
      partition = (index / 2) % 4;
      if (index % 2 == 0) begin
        layer = inside_layer;
        word = (3 + 5 * (index / 2)) % 16;
        phase_ps = 7 + 12 * (index / 2);
      end else begin
        layer = outside_layer;
        word = (4 + 7 * (index / 2)) % 16;
        phase_ps = 163 + 140 * (index / 2);
      end
      addresses[index] = {2'(partition), 2'(layer), 4'(word)};
      words[index] = layer_words[layer][16 * partition + word];
      phases[index] = phase_ps;
    end

    // overwrite every target with its inverted word
    note("inverting the 16 words that the cut commits will write");
    foreach (addresses[index]) commit_word(addresses[index], ~words[index]);

    // commit each word as the APB side enters reset
    note("16 commits cut by the APB reset");
    foreach (addresses[index]) cut_commit(index, addresses[index], words[index], phases[index]);

    // run a job on every layer
    out_mismatch_limit = OUTPUT_CAPACITY;
    wrong = "";
    foreach (names[k]) begin
      use_case(names[k]);
      start_job(1, $sformatf("job on layer %0d", case_layer));
      finish_job($sformatf("job on layer %0d", case_layer), 1'b1);
      if (out_mismatches > 0) begin
        parts = "";
        for (int index = 0; index < 4; index++)
          if (out_partition_mismatches[index] > 0) parts = {parts, $sformatf(" %0d", index)};
        if (parts.len() > 2) parts = {"s", parts};
        if (wrong != "") wrong = {wrong, ", "};
        wrong = {wrong, $sformatf("layer %0d (case %s) %0d of %0d output beats wrong in partition%s", case_layer,
                                  case_name, out_mismatches, out_total, parts)};
      end
    end
    if (wrong != "") fail({"weights wrong after the commits cut by the APB reset: ", wrong});
  endtask

  // Read STATUS back to back until DONE has been read three times. Every read must show BUSY alone up to the
  // first DONE, and DONE alone from there.
  task automatic watch_job_end(input int slot, inout string wrong);
    int reads;
    int done_reads;
    reads = 0;
    done_reads = 0;
    while (done_reads < 3) begin
      read_status();
      reads++;
      if (last_status == 32'h2) begin
        done_reads++;
      end else if (last_status != 32'h1 || done_reads > 0) begin
        note($sformatf("job %0d: STATUS read %0d gives %s", slot, reads, status_text(last_status)));
        if (wrong != "") wrong = {wrong, ", "};
        wrong = {wrong, $sformatf("%h at read %0d of job %0d (beat released %0d clk cycles after the first read's setup phase ends)",
                                  last_status[9:0], reads, slot, slot)};
        return;
      end
      if (reads > 40) fail($sformatf("job %0d: DONE not read within 40 reads, STATUS %s", slot, status_text(last_status)));
    end
    note($sformatf("job %0d: BUSY alone in %0d reads, then DONE alone", slot, reads - 3));
  endtask

  // The reads are two pclk periods apart, so the release is swept over both periods (16 clk cycles) of one read.
  task automatic test_status_end();
    string label;
    string wrong;
    use_case("small");
    load_weights();
    wrong = "";
    for (int slot = 0; slot < 16; slot++) begin
      label = $sformatf("job %0d", slot);
      start_job(1, label);

      // hold the last output beat
      wait (out_count >= out_total - 1);
      out_ready_mode = 3;
      wait (out_held);

      // read STATUS back to back and release the beat slot clk cycles after the first read's setup phase
      @(posedge pclk);
      fork
        watch_job_end(slot, wrong);
        begin
          @(posedge pclk);
          repeat (slot) @(posedge clk);
          out_ready_mode = 0;
        end
      join
      finish_job(label);
    end
    if (wrong != "") fail({"STATUS shows neither or both of BUSY and DONE at a job end: ", wrong});
  endtask

  // run

  initial begin : main
    // read the run options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    sample_delay = core_period / 4.0;
    main_random = seed_state(seed, 1);
    pair_random = seed_state(seed, 2);
    token_random = seed_state(seed, 3);
    out_random = seed_state(seed, 4);
    // Run pclk 1% fast in commit_reset. The 100 ps it gains per period stands in for the delay on the path of the
    // commit request, which zero-delay simulation does not have.
    if (test_name == "commit_reset") apb_period = 9.9;
    apb_offset = pick_apb_offset(test_name == "core_reset" || test_name == "apb_reset" || test_name == "both_resets");
    $display("tb test %s, seed %0d, clk period %0.3f ns, pclk period %0.2f ns from %0.3f ns", test_name, seed,
             core_period, apb_period, apb_offset);

    // start the clocks and the watchdog
    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(apb_offset);
        forever begin
          pclk = 1'b1;
          #(apb_period / 2.0);
          pclk = 1'b0;
          #(apb_period / 2.0 + apb_stretch);
          apb_stretch = 0.0;
        end
      end
      begin
        #(watchdog_ns(test_name));
        fail($sformatf("watchdog at cycle %0d: pair beat %0d, token beat %0d, output beat %0d", cycle, pair_accepted,
                       token_accepted, out_count));
      end
    join_none
    clocks_running = 1'b1;
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "abort": test_abort();
      "nan_then_clean": test_nan_then_clean();
      "edges": test_edges();
      "commit_reset": test_commit_reset();
      "status_end": test_status_end();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
