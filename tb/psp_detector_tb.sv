`timescale 1ns/1ps

module psp_detector_tb;

  // SIZES
  localparam int MAX_BEATS = 32768;
  localparam int HISTORY = 8192;
  localparam int RING_SLOTS = 512;
  localparam int MAX_WINDOWS = 1024;
  localparam int ERROR_LIMIT = 5;
  localparam int MBIST_HOLD = 2570;      // the run's 2,568 cycles and two of the restart

  // REGISTERS
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h02;
  localparam logic [7:0] ADDR_LEAD_IN = 8'h03;
  localparam logic [7:0] ADDR_BODY = 8'h04;
  localparam logic [7:0] ADDR_TAIL = 8'h05;
  localparam logic [7:0] ADDR_REFUSED = 8'h06;
  localparam logic [7:0] ADDR_TAP0 = 8'h10;
  localparam logic [7:0] ADDR_COUNTERS = 8'h20;

  // CONTROL BITS
  localparam int APPLY = 0;
  localparam int RUN = 1;
  localparam int SNAPSHOT = 2;
  localparam int ERROR = 3;
  localparam int ABORTED = 4;
  localparam int CLK_IN_RESET = 5;
  localparam int RUNNING = 6;

  // RING COMMANDS
  localparam logic [1:0] CMD_WRITE = 2'b00;
  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_RESPONSE = 2'b10;
  localparam logic [1:0] CMD_RESERVED = 2'b11;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1505_3001;

  // TAP STATES
  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  // DEFAULT SET
  // Words in register order: LOOP_GAIN, LEAD_IN, BODY, TAIL, TAP0 to TAP6.
  localparam logic [175:0] DEFAULT_SET = {16'h0000, 16'h0000, 16'h00FF, 16'h0003, 16'h00F8, 16'h000D, 16'h0028,
                                          16'd64, 16'd384, 16'd64, 16'h0061};

  // PORTS
  logic clk;
  logic ring_clk;
  logic tck;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic smp_valid;
  wire smp_ready;
  logic [63:0] smp_data;
  logic [255:0] pt_in;
  wire [255:0] pt_out;
  wire dec_valid;
  logic dec_ready;
  wire [35:0] dec_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic tms;
  logic tdi;
  wire tdo;
  wire tdo_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic scan_en;
  logic test_mode;

  psp_detector dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // RUN CONTROL
  string test_name;
  int unsigned seed;
  real period_ns = 0.0;
  real clk_high_ns = 0.0;
  real clk_low_ns = 0.0;
  real clk_phase_ns = 0.0;
  real ring_phase_ns = 0.0;
  real tck_phase_ns = 0.0;
  bit clocks_ready = 1'b0;
  bit tck_enable = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  bit verbose = 1'b0;

  // RANDOM STREAMS
  logic [31:0] random_main = '0;
  logic [31:0] random_source = '0;
  logic [31:0] random_sink = '0;
  logic [31:0] random_bus = '0;
  logic [31:0] random_ring = '0;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned pick(input int unsigned range);
    random_main = xorshift(random_main);
    return (range == 0) ? 0 : random_main % range;
  endfunction

  // MESSAGES
  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic fail(input string message);
    if (!finished) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (errors >= ERROR_LIMIT) begin
        finish_bench();
      end
    end
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // CASE DATA
  // Bit 64 of an input beat (bit 36 of a decision beat) marks a row that the file did not fill.
  string case_name;
  logic [64:0] input_beats [0:MAX_BEATS-1];
  logic [36:0] expected_beats [0:MAX_BEATS-1];
  logic [16:0] config_words [0:15];
  logic [16:0] config_b_words [0:15];
  logic [32:0] change_words [0:3];
  int input_count = 0;
  int expected_count = 0;
  logic [175:0] set_a = '0;
  logic [175:0] set_b = '0;
  int change_sample = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < MAX_BEATS; i++) begin
      input_beats[i] = {1'b1, 64'd0};
      expected_beats[i] = {1'b1, 36'd0};
    end
    for (int i = 0; i < 16; i++) begin
      config_words[i] = {1'b1, 16'd0};
      config_b_words[i] = {1'b1, 16'd0};
    end
    $readmemh({folder, "/input.hex"}, input_beats);
    $readmemh({folder, "/expected.hex"}, expected_beats);
    $readmemh({folder, "/config.hex"}, config_words);
    input_count = 0;
    while (input_count < MAX_BEATS && !input_beats[input_count][64]) begin
      input_count++;
    end
    expected_count = 0;
    while (expected_count < MAX_BEATS && !expected_beats[expected_count][36]) begin
      expected_count++;
    end
    for (int i = 0; i < 11; i++) begin
      if (config_words[i][16]) begin
        fail($sformatf("case %s: config.hex has fewer than 11 words", name));
      end
      set_a[16*i +: 16] = config_words[i][15:0];
    end
    if (input_count == 0 || expected_count == 0) begin
      fail($sformatf("case %s: input.hex or expected.hex is missing or empty", name));
    end
    note($sformatf("case %s: %0d input beats, %0d decision beats, L %0d B %0d T %0d", name, input_count,
                   expected_count, set_a[16 +: 16], set_a[32 +: 16], set_a[48 +: 16]));
  endtask

  task automatic load_change();
    string folder;
    folder = {"tests/cases/", case_name};
    for (int i = 0; i < 4; i++) begin
      change_words[i] = {1'b1, 32'd0};
    end
    $readmemh({folder, "/config_b.hex"}, config_b_words);
    $readmemh({folder, "/change.hex"}, change_words);
    for (int i = 0; i < 11; i++) begin
      if (config_b_words[i][16]) begin
        fail("config_b.hex has fewer than 11 words");
      end
      set_b[16*i +: 16] = config_b_words[i][15:0];
    end
    if (change_words[0][32]) begin
      fail("change.hex is missing");
    end
    change_sample = int'(change_words[0][31:0]);
    note($sformatf("set change at stream sample %0d", change_sample));
  endtask

  function automatic logic [7:0] set_address(input int index);
    return (index < 4) ? 8'(ADDR_LOOP_GAIN + index) : 8'(ADDR_TAP0 + index - 4);
  endfunction

  // CLOCKS
  initial begin : clock_main
    clk = 1'b0;
    wait (clocks_ready);
    #(clk_phase_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin : clock_ring
    ring_clk = 1'b0;
    wait (clocks_ready);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
      #4.0;
    end
  end

  // tck stops low when tck_enable falls, and starts again with a full period.
  initial begin : clock_tap
    tck = 1'b0;
    wait (clocks_ready);
    #(tck_phase_ns);
    forever begin
      if (!tck_enable) begin
        wait (tck_enable);
      end
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  // RESET WINDOWS
  // A reset is in effect from the third rising edge after its port falls to the fifth after it rises.
  // In test mode the synchronizers are bypassed: a reset is in effect at every rising edge that finds
  // its port low.
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = 0.0;
  realtime tck_rise_time = 0.0;
  realtime trst_fall_time = 0.0;
  int clk_fall_edges = 0;
  int clk_rise_edges = 0;
  bit clk_reset_active = 1'b0;
  bit clk_reset_acted = 1'b0;
  int ring_fall_edges = 0;
  int ring_rise_edges = 0;
  bit ring_reset_active = 1'b0;
  bit ring_reset_acted = 1'b0;

  always @(posedge clk) begin : clk_reset_window
    clk_rise_time = $realtime;
    if (test_mode === 1'b1) begin
      clk_fall_edges = 0;
      clk_rise_edges = 0;
      clk_reset_active = rst_n !== 1'b1;
      clk_reset_acted = clk_reset_acted | clk_reset_active;
    end else if (rst_n !== 1'b1) begin
      clk_rise_edges = 0;
      if (clk_fall_edges < 3) begin
        clk_fall_edges++;
      end
      if (clk_fall_edges == 3) begin
        clk_reset_active = 1'b1;
        clk_reset_acted = 1'b1;
      end
    end else begin
      clk_fall_edges = 0;
      if (clk_reset_active) begin
        clk_rise_edges++;
        if (clk_rise_edges == 5) begin
          clk_reset_active = 1'b0;
        end
      end
    end
  end

  // PORT TIMING
  // Outputs change only in the time step of a rising edge of their clock (tdo also when trst_n falls).
  // Scan shift moves every scanned flop of the netlist, so no port is judged from its start until the
  // resets after it have acted.
  bit edge_checks = 1'b0;
  bit tap_model_on = 1'b0;
  bit scan_shift = 1'b0;

  always @(smp_ready or dec_valid or dec_data or pt_out) begin
    if (edge_checks && !scan_shift && clk_reset_acted && $realtime != clk_rise_time) begin
      fail("a clk-domain output changed away from a rising edge of clk");
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (edge_checks && !scan_shift && ring_reset_acted && $realtime != ring_rise_time) begin
      fail("a ring output changed away from a rising edge of ring_clk");
    end
  end

  always @(tdo or tdo_en) begin
    if (edge_checks && !scan_shift && tap_model_on && $realtime != tck_rise_time && $realtime != trst_fall_time) begin
      fail("tdo or tdo_en changed away from a rising edge of tck");
    end
  end

  // SAMPLE SOURCE AND DECISION SINK
  bit source_on = 1'b0;
  int source_index = 0;
  int source_stop = 0;
  int source_gap = 0;
  int sink_gap = 0;
  bit sink_hold = 1'b0;
  bit smp_fire = 1'b0;
  bit dec_fire = 1'b0;

  always @(posedge clk) begin : stream_driver
    if (smp_fire) begin
      source_index++;
    end
    random_source = xorshift(random_source);
    if (source_on && source_index < source_stop && source_index < input_count
        && (random_source % 100) >= source_gap) begin
      smp_valid <= 1'b1;
      smp_data <= input_beats[source_index][63:0];
    end else begin
      smp_valid <= 1'b0;
      smp_data <= {xorshift(random_source + 32'h1234), random_source};
    end
    random_sink = xorshift(random_sink);
    dec_ready <= !sink_hold && (random_sink % 100) >= sink_gap;
    for (int i = 0; i < 8; i++) begin
      random_bus = xorshift(random_bus);
      pt_in[32*i +: 32] <= random_bus;
    end
  end

  // CLK MONITOR
  int cycle = 0;
  bit expect_on = 1'b0;
  bit expect_any = 1'b0;
  int expect_index = 0;
  int session_beats = 0;
  int beats_per_window = 0;
  int extra_beats = 0;
  int windows_done = 0;
  int window_end_cycle [0:MAX_WINDOWS-1];
  bit expect_idle = 1'b0;
  string idle_reason;
  bit hold_exempt = 1'b0;
  bit dec_pending = 1'b0;
  logic [35:0] dec_pending_data = '0;
  bit counts_valid = 1'b0;
  logic [31:0] count_windows = '0;
  logic [31:0] count_symbols = '0;
  logic [31:0] count_idle = '0;
  logic [31:0] count_stall = '0;
  logic [31:0] history_windows [0:HISTORY-1];
  logic [31:0] history_symbols [0:HISTORY-1];
  logic [31:0] history_idle [0:HISTORY-1];
  logic [31:0] history_stall [0:HISTORY-1];
  logic [255:0] pt_history [0:3];

  function automatic string decision_text(input logic [35:0] beat);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      text = {text, $sformatf(" (%0d,%0d)", beat[9*lane +: 2], beat[9*lane+2 +: 7])};
    end
    return text;
  endfunction

  task automatic take_decision(input logic [35:0] beat);
    if (!expect_on) begin
      if (!expect_any) begin
        fail($sformatf("decision beat %h with no stream running", beat));
      end
    end else if (expect_index < expected_count) begin
      if (beat !== expected_beats[expect_index][35:0]) begin
        fail($sformatf("decision beat %0d (window %0d, row %0d of the body): got%s expected%s", expect_index,
                       expect_index / beats_per_window, expect_index % beats_per_window, decision_text(beat),
                       decision_text(expected_beats[expect_index][35:0])));
      end
      expect_index++;
    end else begin
      extra_beats++;
    end
    session_beats++;
    count_symbols = count_symbols + 4;
    if (beats_per_window > 0 && session_beats % beats_per_window == 0) begin
      count_windows++;
      if (windows_done < MAX_WINDOWS) begin
        window_end_cycle[windows_done] = cycle;
      end
      windows_done++;
    end
  endtask

  always @(negedge clk) begin : clk_monitor
    cycle++;
    smp_fire = 1'b0;
    dec_fire = 1'b0;
    if (scan_shift) begin
      dec_pending = 1'b0;
    end else if (clk_reset_active) begin
      if (smp_ready !== 1'b0 || dec_valid !== 1'b0) begin
        fail("smp_ready or dec_valid not low while rst_n is in effect");
      end
      count_windows = 0;
      count_symbols = 0;
      count_idle = 0;
      count_stall = 0;
      counts_valid = 1'b1;
      dec_pending = 1'b0;
    end else if (clk_reset_acted) begin
      if ($isunknown(smp_ready) || $isunknown(dec_valid)) begin
        fail("smp_ready or dec_valid unknown after reset");
      end
      if (expect_idle && (smp_ready !== 1'b0 || dec_valid !== 1'b0)) begin
        fail($sformatf("smp_ready or dec_valid high: %s", idle_reason));
      end
      smp_fire = smp_valid && smp_ready === 1'b1;
      dec_fire = dec_valid === 1'b1 && dec_ready;
      if (dec_pending && !hold_exempt && rst_n === 1'b1) begin
        if (dec_valid !== 1'b1 || dec_data !== dec_pending_data) begin
          fail("dec_valid or dec_data changed before the beat was taken");
        end
      end
      dec_pending = dec_valid === 1'b1 && !dec_ready;
      dec_pending_data = dec_data;
      if (dec_fire) begin
        take_decision(dec_data);
      end
      if (smp_ready === 1'b1 && !smp_valid) begin
        count_idle++;
      end
      if (dec_valid === 1'b1 && !dec_ready) begin
        count_stall++;
      end
    end
    history_windows[cycle % HISTORY] = count_windows;
    history_symbols[cycle % HISTORY] = count_symbols;
    history_idle[cycle % HISTORY] = count_idle;
    history_stall[cycle % HISTORY] = count_stall;

    // pass-through
    pt_history[cycle % 4] = pt_in;
    if (clk_reset_acted && !scan_shift && cycle >= 3 && pt_out !== pt_history[(cycle - 2) % 4]) begin
      fail("pt_out is not pt_in of two cycles before");
    end
  end

  // RING DRIVER
  // Packets posted by the test go out in order, header and data word on consecutive cycles.
  logic [15:0] packet_header [0:RING_SLOTS-1];
  logic [15:0] packet_data [0:RING_SLOTS-1];
  logic [15:0] response_header [0:RING_SLOTS-1];
  logic [15:0] response_data [0:RING_SLOTS-1];
  bit packet_done [0:RING_SLOTS-1];
  bit packet_dropped [0:RING_SLOTS-1];
  int ring_posted = 0;
  int ring_driven = 0;
  int ring_drive_id = 0;
  bit ring_second_word = 1'b0;
  bit ring_hold = 1'b0;
  int ring_gap = 0;

  always @(posedge ring_clk) begin : ring_driver
    ring_rise_time = $realtime;
    if (test_mode === 1'b1) begin
      ring_fall_edges = 0;
      ring_rise_edges = 0;
      ring_reset_active = ring_rst_n !== 1'b1;
      ring_reset_acted = ring_reset_acted | ring_reset_active;
    end else if (ring_rst_n !== 1'b1) begin
      ring_rise_edges = 0;
      if (ring_fall_edges < 3) begin
        ring_fall_edges++;
      end
      if (ring_fall_edges == 3) begin
        ring_reset_active = 1'b1;
        ring_reset_acted = 1'b1;
      end
    end else begin
      ring_fall_edges = 0;
      if (ring_reset_active) begin
        ring_rise_edges++;
        if (ring_rise_edges == 5) begin
          ring_reset_active = 1'b0;
        end
      end
    end

    random_ring = xorshift(random_ring);
    if (ring_second_word) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= packet_data[ring_drive_id % RING_SLOTS];
      ring_second_word = 1'b0;
    end else if (ring_driven != ring_posted && !ring_hold && (random_ring % 100) >= ring_gap) begin
      ring_drive_id = ring_driven;
      ring_driven++;
      ring_in_valid <= 1'b1;
      ring_in_data <= packet_header[ring_drive_id % RING_SLOTS];
      ring_second_word = 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random_ring[31:16];
    end
  end

  // RING MONITOR
  // A reference node: every word comes out one cycle after it went in, and reads of the registers
  // whose value the bench knows are compared here.
  int ring_cycle = 0;
  logic [15:0] shadow_value [0:255];
  bit shadow_known [0:255];
  bit ring_model_cleared = 1'b0;
  bit monitor_second = 1'b0;
  int monitor_id = 0;
  logic [15:0] monitor_header = '0;
  bit expect_valid = 1'b0;
  bit expect_header = 1'b0;
  bit expect_known = 1'b0;
  logic [15:0] expect_data = '0;
  int expect_id = 0;

  function automatic bit register_writable(input logic [7:0] address);
    return (address >= ADDR_LOOP_GAIN && address <= ADDR_TAIL) || (address >= ADDR_TAP0 && address <= ADDR_TAP0 + 6);
  endfunction

  task automatic shadow_defaults();
    for (int a = 0; a < 256; a++) begin
      shadow_value[a] = 16'h0000;
      shadow_known[a] = 1'b1;
    end
    shadow_value[ADDR_ID] = 16'h5053;
    for (int i = 0; i < 11; i++) begin
      shadow_value[set_address(i)] = DEFAULT_SET[16*i +: 16];
    end
    shadow_known[ADDR_CONTROL] = 1'b0;
    shadow_known[ADDR_REFUSED] = 1'b0;
    for (int a = ADDR_COUNTERS; a < ADDR_COUNTERS + 8; a++) begin
      shadow_known[a] = 1'b0;
    end
  endtask

  function automatic logic [15:0] forwarded_header(input logic [15:0] header);
    if ((header[15:14] == CMD_WRITE || header[15:14] == CMD_READ) && header[13:8] != 6'd0) begin
      return {header[15:14], header[13:8] - 6'd1, header[7:0]};
    end else if ((header[15:14] == CMD_WRITE || header[15:14] == CMD_READ)) begin
      return {CMD_RESPONSE, header[13:0]};
    end
    return header;
  endfunction

  always @(negedge ring_clk) begin : ring_monitor
    ring_cycle++;
    if (scan_shift) begin
      expect_valid = 1'b0;
    end else if (ring_reset_active) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid not low while ring_rst_n is in effect");
      end
      if (!ring_model_cleared) begin
        shadow_defaults();
        ring_model_cleared = 1'b1;
      end
      if (expect_valid) begin
        packet_dropped[expect_id % RING_SLOTS] = 1'b1;
        packet_done[expect_id % RING_SLOTS] = 1'b1;
      end
      expect_valid = 1'b0;
      if (ring_in_valid === 1'b1) begin
        packet_dropped[monitor_id % RING_SLOTS] = 1'b1;
        if (monitor_second) begin
          packet_done[monitor_id % RING_SLOTS] = 1'b1;
          monitor_id++;
        end
        monitor_second = !monitor_second;
      end
    end else if (ring_reset_acted) begin
      ring_model_cleared = 1'b0;

      // words out in this cycle
      if (ring_rst_n === 1'b1) begin
        if ($isunknown(ring_out_valid)) begin
          fail("ring_out_valid unknown after reset");
        end else if (ring_out_valid !== expect_valid) begin
          fail($sformatf("ring_out_valid is %b, the node should %s", ring_out_valid,
                         expect_valid ? "send a word" : "be idle"));
        end else if (expect_valid) begin
          if (expect_known && ring_out_data !== expect_data) begin
            fail($sformatf("ring word %s of packet %h %h: got %h expected %h", expect_header ? "header" : "data",
                           packet_header[expect_id % RING_SLOTS], packet_data[expect_id % RING_SLOTS],
                           ring_out_data, expect_data));
          end
          if (expect_header) begin
            response_header[expect_id % RING_SLOTS] = ring_out_data;
          end else begin
            response_data[expect_id % RING_SLOTS] = ring_out_data;
            packet_done[expect_id % RING_SLOTS] = 1'b1;
          end
        end
      end else if (expect_valid && !expect_header) begin
        // the port fell: the response may or may not leave before the reset acts
        response_data[expect_id % RING_SLOTS] = ring_out_data;
        packet_dropped[expect_id % RING_SLOTS] = ring_out_valid !== 1'b1;
        packet_done[expect_id % RING_SLOTS] = 1'b1;
      end

      // words in during this cycle
      expect_valid = 1'b0;
      if (ring_in_valid === 1'b1) begin
        expect_valid = 1'b1;
        expect_id = monitor_id;
        expect_known = 1'b1;
        if (!monitor_second) begin
          monitor_header = ring_in_data;
          expect_header = 1'b1;
          expect_data = forwarded_header(ring_in_data);
          monitor_second = 1'b1;
        end else begin
          expect_header = 1'b0;
          expect_data = ring_in_data;
          if (monitor_header[13:8] == 6'd0 && monitor_header[15:14] == CMD_WRITE) begin
            if (register_writable(monitor_header[7:0])) begin
              shadow_value[monitor_header[7:0]] = ring_in_data;
            end
          end else if (monitor_header[13:8] == 6'd0 && monitor_header[15:14] == CMD_READ) begin
            expect_data = shadow_value[monitor_header[7:0]];
            expect_known = shadow_known[monitor_header[7:0]];
          end
          monitor_second = 1'b0;
          monitor_id++;
        end
      end
    end
  end

  // TAP MODEL
  // IEEE 1149.1 states and the data registers whose contents the bench knows; every tck cycle
  // the model's tdo_en, and tdo in the shift states, are compared with the port.
  int tap_state = 0;
  logic [3:0] tap_ir = '0;
  logic [3:0] tap_ir_shift = '0;
  logic [31:0] tap_dr = '0;
  int tap_dr_length = 0;
  bit tap_dr_known = 1'b0;
  bit tap_mbist_known = 1'b0;
  logic [22:0] tap_status_value = '0;
  int tap_starts = 0;
  realtime tap_start_time = 0.0;

  function automatic int tap_next(input int state, input logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin : tap_model
    if (trst_n !== 1'b1) begin
      tap_state = TLR;
      tap_ir = IR_IDCODE;
      tap_model_on = 1'b1;
    end else if (tap_model_on) begin
      tck_rise_time = $realtime;
      case (tap_state)
        CAPTURE_IR: tap_ir_shift = 4'b0001;
        SHIFT_IR: tap_ir_shift = {tdi, tap_ir_shift[3:1]};
        UPDATE_IR: tap_ir = tap_ir_shift;
        CAPTURE_DR: begin
          if (tap_ir == IR_IDCODE) begin
            tap_dr = IDCODE_VALUE;
            tap_dr_length = 32;
            tap_dr_known = 1'b1;
          end else if (tap_ir == IR_MBIST_CTRL) begin
            tap_dr = {31'd0, tap_status_value[0]};
            tap_dr_length = 1;
            tap_dr_known = tap_mbist_known;
          end else if (tap_ir == IR_MBIST_STATUS) begin
            tap_dr = {9'd0, tap_status_value};
            tap_dr_length = 23;
            tap_dr_known = tap_mbist_known;
          end else begin
            tap_dr = 32'd0;
            tap_dr_length = 1;
            tap_dr_known = 1'b1;
          end
        end
        SHIFT_DR: begin
          tap_dr = tap_dr >> 1;
          tap_dr[tap_dr_length-1] = tdi;
        end
        UPDATE_DR: begin
          if (tap_ir == IR_MBIST_CTRL && tap_dr[0]) begin
            tap_starts++;
            tap_start_time = $realtime;
          end
        end
        default: ;
      endcase
      tap_state = tap_next(tap_state, tms);
      if (tap_state == TLR) begin
        tap_ir = IR_IDCODE;
      end
    end
  end

  always @(posedge tck) begin
    tck_rise_time = $realtime;
  end

  always @(negedge tck) begin : tap_checker
    if (tap_model_on && trst_n === 1'b1 && !scan_shift) begin
      if (tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
      end else if (tap_state == SHIFT_IR && tdo !== tap_ir_shift[0]) begin
        fail($sformatf("tdo is %b in Shift-IR, expected %b", tdo, tap_ir_shift[0]));
      end else if (tap_state == SHIFT_DR && tap_dr_known && tdo !== tap_dr[0]) begin
        fail($sformatf("tdo is %b in Shift-DR with instruction %b, expected %b", tdo, tap_ir, tap_dr[0]));
      end
    end
  end

  always @(negedge trst_n) begin : tap_reset_check
    trst_fall_time = $realtime;
    #0.001;
    if (edge_checks && !scan_shift && tdo_en !== 1'b0) begin
      fail("tdo_en not low at once when trst_n falls");
    end
  end

  // WAITS
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic int clk_cycles_in(input real ns);
    return int'($ceil(ns / period_ns));
  endfunction

  task automatic wait_clk_reset_end();
    while (rst_n !== 1'b1 || clk_reset_active) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ring_reset_end();
    while (ring_rst_n !== 1'b1 || ring_reset_active) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic wait_clk_reset_acts();
    while (!clk_reset_active) begin
      @(negedge clk);
    end
  endtask

  // RING ACCESS
  task automatic ring_post(input logic [15:0] header, input logic [15:0] data, output int id);
    id = ring_posted;
    packet_header[id % RING_SLOTS] = header;
    packet_data[id % RING_SLOTS] = data;
    packet_done[id % RING_SLOTS] = 1'b0;
    packet_dropped[id % RING_SLOTS] = 1'b0;
    ring_posted = ring_posted + 1;
  endtask

  task automatic ring_wait(input int id);
    int guard;
    guard = 0;
    while (!packet_done[id % RING_SLOTS] && guard < 4000) begin
      @(negedge ring_clk);
      guard++;
    end
    if (!packet_done[id % RING_SLOTS]) begin
      fail($sformatf("no response to ring packet %h %h", packet_header[id % RING_SLOTS],
                     packet_data[id % RING_SLOTS]));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    int id;
    ring_post({CMD_WRITE, 6'd0, address}, value, id);
    ring_wait(id);
    if (packet_dropped[id % RING_SLOTS]) begin
      fail($sformatf("ring write to %h dropped", address));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int id;
    ring_post({CMD_READ, 6'd0, address}, 16'(pick(65536)), id);
    ring_wait(id);
    if (packet_dropped[id % RING_SLOTS]) begin
      fail($sformatf("ring read of %h dropped", address));
    end
    value = response_data[id % RING_SLOTS];
  endtask

  task automatic ring_idle();
    while (ring_driven != ring_posted || ring_second_word) begin
      @(negedge ring_clk);
    end
    if (ring_posted > 0) begin
      ring_wait(ring_posted - 1);
    end
  endtask

  task automatic control_wait_clear(input int bit_index, output logic [15:0] value);
    int polls;
    polls = 0;
    ring_read(ADDR_CONTROL, value);
    while (value[bit_index] && polls < 300) begin
      ring_read(ADDR_CONTROL, value);
      polls++;
    end
    if (value[bit_index]) begin
      fail($sformatf("CONTROL bit %0d stays set (CONTROL %h)", bit_index, value));
    end
  endtask

  task automatic control_wait_set(input int bit_index, output logic [15:0] value);
    int polls;
    polls = 0;
    ring_read(ADDR_CONTROL, value);
    while (!value[bit_index] && polls < 300) begin
      ring_read(ADDR_CONTROL, value);
      polls++;
    end
    if (!value[bit_index]) begin
      fail($sformatf("CONTROL bit %0d does not rise (CONTROL %h)", bit_index, value));
    end
  endtask

  // CONFIGURATION
  task automatic write_set(input logic [175:0] set);
    int id;
    for (int i = 0; i < 11; i++) begin
      ring_post({CMD_WRITE, 6'd0, set_address(i)}, set[16*i +: 16], id);
    end
    ring_wait(id);
  endtask

  task automatic apply(input bit run, output logic [15:0] control);
    ring_write(ADDR_CONTROL, run ? 16'h0003 : 16'h0001);
    control_wait_clear(APPLY, control);
  endtask

  task automatic configure(input logic [175:0] set);
    logic [15:0] control;
    write_set(set);
    apply(1'b1, control);
    if (control[ERROR]) begin
      fail($sformatf("a legal apply was refused (CONTROL %h)", control));
    end
    beats_per_window = set[32 +: 16] / 4;
  endtask

  // Restart the run of the case from stream sample 0; only while smp_ready and dec_valid are low.
  task automatic stream_restart();
    source_index = 0;
    expect_index = 0;
    session_beats = 0;
    windows_done = 0;
    dec_pending = 1'b0;
  endtask

  task automatic stream_start(input int gap_in, input int gap_out);
    @(negedge clk);
    if (source_on && source_index > 0) begin
      fail("bench: a new run of the case started while the source was still offering beats");
    end
    stream_restart();
    expect_on = 1'b1;
    source_stop = MAX_BEATS;
    source_gap = gap_in;
    sink_gap = gap_out;
    sink_hold = 1'b0;
    source_on = 1'b1;
  endtask

  task automatic wait_decisions(input int target, input int limit);
    int waited;
    waited = 0;
    while (expect_index < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expect_index < target) begin
      fail($sformatf("only %0d of %0d decision beats arrived in %0d cycles", expect_index, target, limit));
    end
  endtask

  task automatic wait_stream_end();
    wait_decisions(expected_count, 30000 + 40 * expected_count);
  endtask

  // COUNTERS
  function automatic logic [31:0] history_value(input int counter, input int at);
    int slot;
    slot = (at < 0 ? 0 : at) % HISTORY;
    case (counter)
      0: return history_windows[slot];
      1: return history_symbols[slot];
      2: return history_idle[slot];
      default: return history_stall[slot];
    endcase
  endfunction

  // The four counters must match the bench's counts of one cycle in the request's span; each
  // counter may lag that cycle by up to four cycles of its own pipeline.
  function automatic bit snapshot_matches(input logic [127:0] values, input int first, input int last);
    bit counter_found;
    bit all_found;
    for (int at = last; at >= first; at--) begin
      all_found = 1'b1;
      for (int counter = 0; counter < 4; counter++) begin
        counter_found = 1'b0;
        for (int lag = 0; lag <= 4; lag++) begin
          if (history_value(counter, at - lag) == values[32*counter +: 32]) begin
            counter_found = 1'b1;
          end
        end
        all_found = all_found && counter_found;
      end
      if (all_found) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic read_counters(output logic [127:0] values);
    int ids [8];
    for (int i = 0; i < 8; i++) begin
      ring_post({CMD_READ, 6'd0, 8'(ADDR_COUNTERS + i)}, 16'd0, ids[i]);
    end
    ring_wait(ids[7]);
    for (int i = 0; i < 8; i++) begin
      values[16*i +: 16] = response_data[ids[i] % RING_SLOTS];
    end
  endtask

  function automatic string counters_text(input logic [127:0] values);
    return $sformatf("windows %0d symbols %0d idle %0d stall %0d", values[31:0], values[63:32], values[95:64],
                     values[127:96]);
  endfunction

  task automatic snapshot_request(input logic [15:0] command, input string where);
    int first;
    int last;
    logic [15:0] control;
    logic [127:0] values;
    first = cycle;
    ring_write(ADDR_CONTROL, command);
    control_wait_clear(SNAPSHOT, control);
    if (command[APPLY]) begin
      control_wait_clear(APPLY, control);
    end
    last = cycle;
    read_counters(values);
    if (counts_valid) begin
      if (last - first > HISTORY - 16) begin
        fail($sformatf("snapshot %s took %0d cycles", where, last - first));
      end else if (!snapshot_matches(values, first - 2, last)) begin
        fail($sformatf("snapshot %s: read %s, the bench counted %s at the request and %s at its end", where,
                       counters_text(values),
                       counters_text({history_stall[first % HISTORY], history_idle[first % HISTORY],
                                      history_symbols[first % HISTORY], history_windows[first % HISTORY]}),
                       counters_text({count_stall, count_idle, count_symbols, count_windows})));
      end else if (verbose) begin
        note($sformatf("snapshot %s: %s", where, counters_text(values)));
      end
    end
  endtask

  task automatic snapshot_check(input string where);
    snapshot_request(16'h0004, where);
  endtask

  // Reads of the counter registers while a snapshot is in progress give the old or the new value.
  task automatic snapshot_race_check();
    logic [127:0] previous;
    logic [127:0] latest;
    logic [15:0] seen [16];
    int ids [16];
    int id;
    logic [15:0] control;
    read_counters(previous);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0004, id);
    for (int i = 0; i < 16; i++) begin
      ring_post({CMD_READ, 6'd0, 8'(ADDR_COUNTERS + i % 8)}, 16'd0, ids[i]);
    end
    ring_wait(ids[15]);
    control_wait_clear(SNAPSHOT, control);
    read_counters(latest);
    for (int i = 0; i < 16; i++) begin
      seen[i] = response_data[ids[i] % RING_SLOTS];
      if (seen[i] !== previous[16*(i%8) +: 16] && seen[i] !== latest[16*(i%8) +: 16]) begin
        fail($sformatf("counter register %h read %h during a snapshot, neither the old %h nor the new %h",
                       ADDR_COUNTERS + i % 8, seen[i], previous[16*(i%8) +: 16], latest[16*(i%8) +: 16]));
      end
    end
  endtask

  // TAP ACCESS
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    data_out = tdo;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
  endtask

  task automatic tap_to_idle();
    logic ignored;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_read_idcode(input string where);
    logic [63:0] value;
    tap_scan_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], where, IDCODE_VALUE));
    end
  endtask

  // MBIST
  task automatic mbist_start();
    logic [3:0] captured;
    logic [63:0] value;
    tap_load_ir(IR_MBIST_CTRL, captured);
    tap_scan_dr(1, 64'd1, value);
  endtask

  task automatic mbist_status(output logic [22:0] status);
    logic [3:0] captured;
    logic [63:0] value;
    tap_load_ir(IR_MBIST_STATUS, captured);
    tap_scan_dr(23, 64'd0, value);
    status = value[22:0];
  endtask

  task automatic mbist_busy(output logic busy);
    logic [3:0] captured;
    logic [63:0] value;
    tap_load_ir(IR_MBIST_CTRL, captured);
    tap_scan_dr(1, 64'd0, value);
    busy = value[0];
  endtask

  // Poll MBIST_STATUS until busy has been seen and has cleared again.
  task automatic mbist_wait_done(input bit need_busy, output logic [22:0] status);
    bit seen_busy;
    int polls;
    seen_busy = !need_busy;
    polls = 0;
    mbist_status(status);
    while ((status[0] || !seen_busy) && polls < 40) begin
      seen_busy = seen_busy || status[0];
      mbist_status(status);
      polls++;
    end
    if (status[0] || !seen_busy) begin
      fail($sformatf("MBIST %s (MBIST_STATUS %h)", seen_busy ? "stays busy" : "never shows busy", status));
    end
  endtask

  // Poll the low four bits of MBIST_STATUS (busy, done, fail, aborted) the same way. The instruction
  // is loaded once, and each poll after that is a short data scan.
  task automatic mbist_wait_flags(input bit need_busy, output logic [3:0] flags);
    logic [3:0] captured;
    logic [63:0] value;
    bit seen_busy;
    int polls;
    seen_busy = !need_busy;
    polls = 0;
    tap_load_ir(IR_MBIST_STATUS, captured);
    tap_scan_dr(4, 64'd0, value);
    while ((value[0] || !seen_busy) && polls < 160) begin
      seen_busy = seen_busy || value[0];
      tap_scan_dr(4, 64'd0, value);
      polls++;
    end
    flags = value[3:0];
    if (flags[0] || !seen_busy) begin
      fail($sformatf("MBIST %s (MBIST_STATUS flags %b)", seen_busy ? "stays busy" : "never shows busy", flags));
    end
  endtask

  // In traffic a run shows as smp_ready and dec_valid low for a long stretch.
  task automatic wait_mbist_hold(input int quiet, input int limit, output int first_cycle);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < quiet && waited < limit) begin
      @(negedge clk);
      waited++;
      if (smp_ready === 1'b0 && dec_valid === 1'b0) begin
        low++;
      end else begin
        low = 0;
      end
    end
    first_cycle = cycle - low + 1;
    if (low < quiet) begin
      fail("MBIST run in traffic: smp_ready and dec_valid were not held low");
    end
  endtask

  task automatic wait_mbist_release(input int first_cycle, output int length);
    int waited;
    waited = 0;
    while (smp_ready !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
      if (dec_valid !== 1'b0) begin
        fail("dec_valid rose while MBIST runs");
      end
    end
    length = cycle - first_cycle;
    if (smp_ready !== 1'b1) begin
      fail("smp_ready does not come back after MBIST");
    end
  endtask

  function automatic int expected_macro(input string instance_name);
    string suffix;
    for (int slot = 0; slot < 12; slot++) begin
      suffix = $sformatf("g_buffer[%0d].u_buffer.u_macro", slot);
      if (instance_name.len() >= suffix.len()
          && instance_name.substr(instance_name.len() - suffix.len(), instance_name.len() - 1) == suffix) begin
        return slot;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int macro = 0; macro < 3; macro++) begin
        suffix = $sformatf("g_bank[%0d].g_macro[%0d].u_ram.u_macro", bank, macro);
        if (instance_name.len() >= suffix.len()
            && instance_name.substr(instance_name.len() - suffix.len(), instance_name.len() - 1) == suffix) begin
          return 12 + 3 * bank + macro;
        end
      end
    end
    return -1;
  endfunction

  // MACRO ACCESSES
  // The macro models count the reads and writes at their own pins while counting is on. March C-
  // (up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)) reads and writes every row
  // five times, so a window that holds one whole run and nothing else must count 640 of each on an
  // input buffer (128 rows) and 1,280 on a path-memory macro (256 rows).
  localparam int MACROS = 24;
  localparam int MARCH_READS = 5;
  localparam int MARCH_WRITES = 5;

  task automatic macro_counts_start();
    bench_models::clear_counts();
    bench_models::counting = 1'b1;
  endtask

  task automatic macro_counts_check(input string where);
    bit enrolled [MACROS];
    int macro;
    int rows;
    int errors_at_start;
    bench_models::counting = 1'b0;
    errors_at_start = errors;
    for (int m = 0; m < MACROS; m++) begin
      enrolled[m] = 1'b0;
    end
    if (bench_models::macros != MACROS) begin
      fail($sformatf("%0d macro models count accesses, expected %0d", bench_models::macros, MACROS));
    end
    for (int i = 0; i < bench_models::macros && i < bench_models::MOST_MACROS; i++) begin
      macro = expected_macro(bench_models::macro_path[i]);
      if (macro < 0 || enrolled[macro]) begin
        fail($sformatf("macro model %s is not one of the detector's macros, or counts twice",
                       bench_models::macro_path[i]));
        continue;
      end
      enrolled[macro] = 1'b1;
      rows = (macro < 12) ? 128 : 256;
      if (bench_models::macro_reads[i] != MARCH_READS * rows || bench_models::macro_writes[i] != MARCH_WRITES * rows) begin
        fail($sformatf("macro %0d made %0d reads and %0d writes %s, March C- over %0d rows gives %0d and %0d", macro,
                       bench_models::macro_reads[i], bench_models::macro_writes[i], where, rows, MARCH_READS * rows,
                       MARCH_WRITES * rows));
      end
    end
    if (errors == errors_at_start) begin
      note($sformatf("each of the %0d macros made the reads and writes of one March C- run %s", MACROS, where));
    end
  endtask

  // RESETS
  task automatic power_up(input real rst_ns, input real ring_ns, input real trst_ns);
    fork
      begin
        #(trst_ns);
        trst_n = 1'b1;
      end
      begin
        #(ring_ns);
        clear_of_ring_edge();
        ring_rst_n = 1'b1;
      end
      begin
        #(rst_ns);
        clear_of_clk_edge();
        rst_n = 1'b1;
      end
    join
    wait_ring_reset_end();
    wait_clk_reset_end();
  endtask

  // A reset port moves only away from the rising edges of its own clock, so that the edge
  // counts of the specification are unambiguous.
  task automatic clear_of_clk_edge();
    while ($realtime - clk_rise_time < 0.02 || clk_rise_time + period_ns - $realtime < 0.02) begin
      #0.05;
    end
  endtask

  task automatic clear_of_ring_edge();
    while ($realtime - ring_rise_time < 0.02 || ring_rise_time + 8.0 - $realtime < 0.02) begin
      #0.05;
    end
  endtask

  // A point inside a clk cycle, away from both edges.
  task automatic clk_offset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * pick(1000) / 1000.0));
  endtask

  task automatic ring_offset();
    @(posedge ring_clk);
    #(0.5 + 7.0 * pick(1000) / 1000.0);
  endtask

  task automatic pulse_rst(input real low_ns);
    clear_of_clk_edge();
    rst_n = 1'b0;
    #(low_ns);
    clear_of_clk_edge();
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst(input real low_ns);
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    #(low_ns);
    clear_of_ring_edge();
    ring_rst_n = 1'b1;
  endtask

  // trst_n rises just after a falling edge of tck with tms high; tms is then low for the first
  // rising edge, which must take the TAP to Run-Test/Idle.
  task automatic pulse_trst_running(input real low_ns);
    int periods;
    periods = int'($ceil(low_ns / 20.0));
    @(negedge tck);
    tms = 1'b1;
    #(20.0 * periods + 1.0 - low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    #2.0;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic pulse_trst_stopped(input real low_ns);
    @(posedge tck);
    tck_enable = 1'b0;
    @(negedge tck);
    #15.0;
    tms = 1'b1;
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    #5.0;
    tms = 1'b0;
    #5.0;
    tck_enable = 1'b1;
    @(posedge tck);
  endtask

  // After rst_n: wait until it acts, restart the case, and send the stored set again.
  task automatic rst_and_restart(input real low_ns);
    logic [15:0] control;
    fork
      pulse_rst(low_ns);
      begin
        wait_clk_reset_acts();
        stream_restart();
      end
    join
    wait_clk_reset_end();
    apply(1'b1, control);
  endtask

  // THROUGHPUT
  // Window ends repeat with the twelve slots, so the figure spans whole multiples of twelve windows
  // from the end of window 1 on.
  task automatic report_throughput();
    int first;
    int last;
    int span;
    int cycles;
    real per_cycle;
    real mbd;
    first = 1;
    if (windows_done < 3) begin
      fail($sformatf("only %0d windows ended, too few for the throughput figure", windows_done));
      return;
    end
    span = ((windows_done - 1 - first) / 12) * 12;
    if (span == 0) begin
      span = windows_done - 1 - first;
      note($sformatf("only %0d windows ended: the figure spans %0d windows, not a multiple of 12", windows_done,
                     span));
    end
    last = first + span;
    cycles = window_end_cycle[last] - window_end_cycle[first];
    per_cycle = real'(span * beats_per_window * 4) / real'(cycles);
    mbd = per_cycle * 1000.0 / period_ns;
    note($sformatf("throughput from the end of window %0d to the end of window %0d: %0d decisions in %0d cycles",
                   first, last, span * beats_per_window * 4, cycles));
    $display("FIGURE throughput_mbd %0.2f", mbd);
    $display("FIGURE steady_start_ns %0.1f", window_end_ns(first));
    $display("FIGURE steady_end_ns %0.1f", window_end_ns(last));
    if (per_cycle < 0.74973) begin
      fail($sformatf("%0.5f decisions per cycle, below the 881 MBd of the specification at 0.851 ns", per_cycle));
    end
  endtask

  function automatic real window_end_ns(input int index);
    return clk_phase_ns + (window_end_cycle[index] - 1) * period_ns + clk_high_ns;
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    load_case("workload");
    power_up(100.0, 100.0, 40.0);
    configure(set_a);
    stream_start(0, 0);
    wait_stream_end();
    report_throughput();
    snapshot_check("after the workload");
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    int guard;
    load_case("snr_mid");
    power_up(100.0, 100.0, 40.0);
    configure(set_a);

    // random gaps on both streams
    stream_start(35, 35);
    wait_decisions(expected_count / 5, 200000);
    snapshot_check("with random gaps");

    // dec_ready held low: everything stops, nothing is lost
    @(negedge clk);
    source_gap = 0;
    sink_hold = 1'b1;
    clk_cycles(3000);
    snapshot_check("with dec_ready held low");
    @(negedge clk);
    sink_hold = 1'b0;

    // a source slower than the trellis: bubbles
    source_gap = 90;
    sink_gap = 10;
    wait_decisions(expected_count * 2 / 5, 200000);

    // bursts and long gaps
    source_gap = 0;
    sink_gap = 50;
    guard = 0;
    while (expect_index < expected_count * 3 / 5 && guard < 400) begin
      @(negedge clk);
      source_on = 1'b1;
      clk_cycles(1 + pick(150));
      @(negedge clk);
      source_on = 1'b0;
      clk_cycles(1 + pick(150));
      guard++;
    end
    @(negedge clk);
    source_on = 1'b1;
    snapshot_race_check();

    source_gap = 20;
    sink_gap = 20;
    wait_stream_end();
    snapshot_check("at the end");
  endtask

  // TEST: GEOMETRY
  task automatic test_geometry();
    logic [15:0] control;
    logic [15:0] value;
    logic [47:0] illegal [7];
    logic [175:0] other_sizes;
    int refused;
    int id;
    load_case("geometry");
    power_up(100.0, 100.0, 40.0);

    // illegal sizes are refused before the first run
    illegal[0] = {16'd64, 16'd384, 16'd62};
    illegal[1] = {16'd52, 16'd384, 16'd64};
    illegal[2] = {16'd58, 16'd384, 16'd64};
    illegal[3] = {16'd64, 16'd396, 16'd64};
    illegal[4] = {16'd56, 16'd48, 16'd8};
    illegal[5] = {16'd64, 16'd408, 16'd64};
    illegal[6] = {16'd56, 16'd144, 16'd100};
    refused = 0;
    expect_idle = 1'b1;
    idle_reason = "no legal apply has been sent";
    for (int i = 0; i < 7; i++) begin
      ring_write(ADDR_LEAD_IN, illegal[i][15:0]);
      ring_write(ADDR_BODY, illegal[i][31:16]);
      ring_write(ADDR_TAIL, illegal[i][47:32]);
      ring_write(ADDR_CONTROL, 16'h0003);
      control_wait_clear(APPLY, control);
      refused++;
      if (!control[ERROR] || control[RUNNING]) begin
        fail($sformatf("apply of L %0d B %0d T %0d: CONTROL %h, expected the error bit and no run",
                       illegal[i][15:0], illegal[i][31:16], illegal[i][47:32], control));
      end
      ring_read(ADDR_REFUSED, value);
      if (value !== 16'(refused)) begin
        fail($sformatf("REFUSED reads %0d after %0d refused applies", value, refused));
      end
      ring_write(ADDR_CONTROL, 16'h0008);
      ring_read(ADDR_CONTROL, control);
      if (control[ERROR] || control[ABORTED]) begin
        fail($sformatf("CONTROL %h after clearing the error", control));
      end
    end
    clk_cycles(200);
    expect_idle = 1'b0;

    // the legal geometry; registers written right behind the apply must not reach it
    write_set(set_a);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0003, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_TAP0}, 16'h3F21, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_BODY}, 16'd120, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_LOOP_GAIN}, 16'h0033, id);
    ring_wait(id);
    control_wait_clear(APPLY, control);
    control_wait_set(RUNNING, control);
    if (!control[RUN] || control[ERROR]) begin
      fail($sformatf("CONTROL %h after the first run", control));
    end
    beats_per_window = set_a[32 +: 16] / 4;
    write_set(set_a);
    stream_start(20, 20);
    wait_decisions(expected_count / 3, 200000);

    // an illegal apply while running goes nowhere, taps included
    ring_write(ADDR_TAP0 + 1, 16'h7F7F);
    ring_write(ADDR_TAIL, 16'd32);
    ring_write(ADDR_CONTROL, 16'h0003);
    control_wait_clear(APPLY, control);
    refused++;
    ring_read(ADDR_REFUSED, value);
    if (!control[ERROR] || value !== 16'(refused)) begin
      fail($sformatf("illegal apply while running: CONTROL %h REFUSED %0d", control, value));
    end
    write_set(set_a);
    ring_write(ADDR_CONTROL, 16'h0008);
    wait_decisions(expected_count * 2 / 3, 200000);

    // a legal apply of other sizes while running changes taps and gains only
    other_sizes = set_a;
    if (set_a[16 +: 48] == {16'd64, 16'd384, 16'd64}) begin
      other_sizes[16 +: 48] = {16'd64, 16'd336, 16'd32};
    end else begin
      other_sizes[16 +: 48] = {16'd64, 16'd384, 16'd64};
    end
    write_set(other_sizes);
    apply(1'b1, control);
    if (control[ERROR]) begin
      fail("a legal apply while running was refused");
    end
    wait_stream_end();
    snapshot_check("at the end");
  endtask

  // TEST: APPLY
  // Steps of samples below the change point use set A and the rest set B: the input pauses at the
  // change point until every window has issued all the steps it can, then set B is applied.
  task automatic test_apply();
    logic [15:0] control;
    int waited;
    int window;
    load_case("apply_change");
    load_change();
    power_up(100.0, 100.0, 40.0);
    configure(set_a);
    stream_start(0, 0);
    source_stop = change_sample / 4;
    waited = 0;
    while (source_index < source_stop && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (source_index < source_stop) begin
      fail("the input did not reach the change point");
    end
    window = set_a[16 +: 16] + set_a[32 +: 16] + set_a[48 +: 16];
    clk_cycles(24 * window + 1000);
    write_set(set_b);
    apply(1'b1, control);
    if (control[ERROR]) begin
      fail("set B was refused");
    end
    clk_cycles(100);
    @(negedge clk);
    source_stop = MAX_BEATS;
    wait_stream_end();
  endtask

  // TEST: RING
  task automatic test_ring();
    logic [15:0] control;
    logic [15:0] value;
    logic [127:0] counters;
    logic [7:0] address;
    logic [1:0] command;
    int id;
    load_case("snr_high");
    power_up(100.0, 100.0, 40.0);

    // values after reset
    ring_read(ADDR_CONTROL, control);
    if (control !== 16'h0000) begin
      fail($sformatf("CONTROL reads %h after reset", control));
    end
    ring_read(ADDR_REFUSED, value);
    if (value !== 16'h0000) begin
      fail($sformatf("REFUSED reads %h after reset", value));
    end
    read_counters(counters);
    if (counters !== 128'd0) begin
      fail($sformatf("counter registers read %s after reset", counters_text(counters)));
    end
    for (int a = 0; a < 48; a++) begin
      ring_post({CMD_READ, 6'd0, 8'(a)}, 16'(pick(65536)), id);
    end
    for (int i = 0; i < 16; i++) begin
      ring_post({CMD_READ, 6'd0, 8'(48 + pick(208))}, 16'(pick(65536)), id);
    end
    ring_wait(id);

    // read-only and unused registers ignore writes, and the response echoes the data
    ring_post({CMD_WRITE, 6'd0, ADDR_ID}, 16'hA5A5, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_REFUSED}, 16'h00FF, id);
    for (int a = 0; a < 8; a++) begin
      ring_post({CMD_WRITE, 6'd0, 8'(ADDR_COUNTERS + a)}, 16'(pick(65536)), id);
    end
    ring_post({CMD_WRITE, 6'd0, 8'h07}, 16'h1234, id);
    ring_post({CMD_WRITE, 6'd0, 8'h17}, 16'h1234, id);
    ring_post({CMD_WRITE, 6'd0, 8'h28}, 16'h1234, id);
    ring_post({CMD_WRITE, 6'd0, 8'hFF}, 16'h1234, id);
    for (int a = 0; a < 48; a++) begin
      ring_post({CMD_READ, 6'd0, 8'(a)}, 16'(pick(65536)), id);
    end
    ring_post({CMD_READ, 6'd0, 8'hFF}, 16'h0000, id);
    ring_wait(id);
    ring_read(ADDR_REFUSED, value);
    read_counters(counters);
    if (value !== 16'h0000 || counters !== 128'd0) begin
      fail("a write changed REFUSED or a counter register");
    end

    // read and write registers, in their fields
    for (int round = 0; round < 3; round++) begin
      ring_post({CMD_WRITE, 6'd0, ADDR_LOOP_GAIN}, 16'(pick(256)), id);
      ring_post({CMD_WRITE, 6'd0, ADDR_LEAD_IN}, 16'(pick(1024)), id);
      ring_post({CMD_WRITE, 6'd0, ADDR_BODY}, 16'(pick(1024)), id);
      ring_post({CMD_WRITE, 6'd0, ADDR_TAIL}, 16'(pick(1024)), id);
      for (int k = 0; k < 7; k++) begin
        ring_post({CMD_WRITE, 6'd0, 8'(ADDR_TAP0 + k)}, 16'(pick(65536)), id);
      end
      for (int i = 0; i < 11; i++) begin
        ring_post({CMD_READ, 6'd0, set_address(i)}, 16'(pick(65536)), id);
      end
    end
    ring_wait(id);

    // hop counts, responses and reserved packets: forwarded, and nothing is performed
    for (int i = 0; i < 40; i++) begin
      command = 2'(pick(4));
      address = (pick(2) == 0) ? set_address(pick(11)) : 8'(pick(256));
      ring_post({command, (command[1] ? 6'(pick(64)) : 6'(1 + pick(63))), address}, 16'(pick(65536)), id);
    end
    for (int i = 0; i < 11; i++) begin
      ring_post({CMD_READ, 6'd0, set_address(i)}, 16'd0, id);
    end
    ring_wait(id);

    // back-to-back packets, then packets with gaps
    for (int round = 0; round < 2; round++) begin
      ring_gap = round * 40;
      for (int i = 0; i < 24; i++) begin
        command = 2'(pick(4));
        address = (pick(2) == 0) ? set_address(pick(11)) : 8'(pick(48));
        if (address == ADDR_CONTROL) begin
          address = ADDR_ID;
        end
        ring_post({command, (pick(3) == 0 ? 6'(pick(64)) : 6'd0), address},
                  (address == ADDR_LOOP_GAIN) ? 16'(pick(256)) : 16'(pick(1024)), id);
      end
      ring_wait(id);
    end
    ring_gap = 0;

    // run
    configure(set_a);
    control_wait_set(RUNNING, control);
    if (!control[RUN] || control[ERROR] || control[ABORTED] || control[CLK_IN_RESET]) begin
      fail($sformatf("CONTROL %h while running", control));
    end
    stream_start(25, 25);
    wait_decisions(expected_count / 5, 200000);
    snapshot_check("in traffic");

    // an apply and a snapshot together, and requests that meet one in progress
    snapshot_request(16'h0007, "together with an apply");
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0003, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0003, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0004, id);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0004, id);
    ring_wait(id);
    control_wait_clear(APPLY, control);
    control_wait_clear(SNAPSHOT, control);
    snapshot_check("after requests that met");
    wait_decisions(expected_count * 2 / 5, 200000);

    // ring_rst_n alone in traffic
    ring_reset_in_traffic(40.0);
    ring_read(ADDR_CONTROL, control);
    if (control !== 16'h0040) begin
      fail($sformatf("CONTROL reads %h after ring_rst_n with the detector running", control));
    end
    read_counters(counters);
    if (counters !== 128'd0) begin
      fail("counter registers not cleared by ring_rst_n");
    end
    snapshot_check("after ring_rst_n");
    wait_stream_end();
    snapshot_check("at the end");
  endtask

  // ring_rst_n in traffic: a packet sent while the reset is in effect is dropped, and one that
  // starts in the first cycle after the reset ends is answered.
  task automatic ring_reset_in_traffic(input real low_ns);
    int id;
    ring_idle();
    ring_hold = 1'b1;
    ring_offset();
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    fork
      begin
        #(low_ns);
        clear_of_ring_edge();
        ring_rst_n = 1'b1;
      end
      begin
        while (!ring_reset_active) begin
          @(negedge ring_clk);
        end
        ring_post({CMD_READ, 6'd0, ADDR_ID}, 16'd0, id);
        ring_hold = 1'b0;
        ring_wait(id);
        ring_hold = 1'b1;
        if (!packet_dropped[id % RING_SLOTS]) begin
          fail("a ring packet was answered while ring_rst_n was in effect");
        end
      end
    join
    while (!(ring_rst_n === 1'b1 && ring_reset_active && ring_rise_edges == 4)) begin
      @(negedge ring_clk);
    end
    ring_post({CMD_READ, 6'd0, ADDR_ID}, 16'd0, id);
    ring_hold = 1'b0;
    ring_wait(id);
    if (packet_dropped[id % RING_SLOTS] || response_data[id % RING_SLOTS] !== 16'h5053) begin
      fail("no answer to a packet in the first cycle after ring_rst_n");
    end
    for (int i = 0; i < 11; i++) begin
      ring_post({CMD_READ, 6'd0, set_address(i)}, 16'd0, id);
    end
    ring_wait(id);
  endtask

  // TEST: TAP
  task automatic test_tap();
    logic [3:0] captured;
    logic [63:0] value;
    logic [63:0] pattern;
    logic bit_out;
    logic [31:0] assembled;
    int length;
    logic mode;
    load_case("seams");
    power_up(100.0, 100.0, 40.0);
    tap_mbist_known = 1'b1;
    tap_status_value = 23'd0;
    configure(set_a);
    stream_start(30, 30);

    // Test-Logic-Reset selects IDCODE
    tap_step(1'b0, 1'b0, bit_out);
    tap_read_idcode("after reset");

    // every instruction code: capture 0001, register length and capture value
    for (int code = 0; code < 16; code++) begin
      tap_load_ir(4'(code), captured);
      length = (code == IR_IDCODE) ? 32 : (code == IR_MBIST_STATUS) ? 23 : 1;
      pattern = {32'(pick(32'hFFFFFFFF)), 32'(pick(32'hFFFFFFFF))};
      if (code == IR_MBIST_CTRL) begin
        pattern = 64'd0;
      end
      tap_scan_dr(length + 8, pattern, value);
      if (code == IR_IDCODE && value[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE instruction reads %h", value[31:0]));
      end
      if (code != IR_IDCODE && code != IR_MBIST_STATUS && value[0] !== 1'b0) begin
        fail($sformatf("instruction %b captures %b, expected 0", 4'(code), value[0]));
      end
      if (value[length +: 8] !== pattern[7:0]) begin
        fail($sformatf("instruction %b: the register is not %0d bits long", 4'(code), length));
      end
    end

    // a DR scan through Pause-DR and Exit2-DR
    tap_load_ir(IR_IDCODE, captured);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i % 9 == 8 || i == 31, 1'b0, bit_out);
      assembled[i] = bit_out;
      if (i % 9 == 8 && i != 31) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (assembled !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read through Pause-DR gives %h", assembled));
    end

    // random walk, checked by the model in every cycle
    for (int i = 0; i < 500; i++) begin
      if (tap_state == SHIFT_DR || tap_state == SHIFT_IR || tap_state == PAUSE_DR || tap_state == PAUSE_IR) begin
        mode = pick(6) == 0;
      end else begin
        mode = pick(2) == 0;
      end
      tap_step(mode, (tap_ir == IR_MBIST_CTRL) ? 1'b0 : 1'(pick(2)), bit_out);
    end

    // five cycles with tms high reset the TAP from wherever it is
    tap_to_idle();
    tap_read_idcode("after five cycles of tms high");

    // trst_n with tck running, in Shift-IR
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b1, bit_out);
    pulse_trst_running(30.0);
    tap_read_idcode("after trst_n in Shift-IR");

    // trst_n at its minimum length with tck stopped, in Shift-DR
    tap_load_ir(IR_BYPASS, captured);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b1, bit_out);
    pulse_trst_stopped(10.0);
    tap_read_idcode("after trst_n with tck stopped");

    wait_stream_end();
  endtask

  // TEST: MBIST
  // The run may carry stuck-at cells (+fault_inst) in rows that no window uses, such as row 255 of a
  // path-memory macro. Every completed run must then report the first of them, and the detector
  // must run as without them.
  task automatic test_mbist();
    logic [15:0] control;
    logic [22:0] status;
    logic [22:0] expected;
    logic busy;
    int first;
    int length;
    int faults;
    mbist_expected(expected, faults);
    load_case("short");

    // a start while rst_n holds the clk domain waits for the reset to end; the first apply,
    // sent while the run lasts, starts the detector when the run ends
    fork
      begin
        #40.0;
        trst_n = 1'b1;
      end
      begin
        #100.0;
        clear_of_ring_edge();
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_reset_end();
    tap_to_idle();
    mbist_start();
    clear_of_clk_edge();
    rst_n = 1'b1;
    wait_clk_reset_end();
    first = cycle;
    write_set(set_a);
    ring_write(ADDR_CONTROL, 16'h0003);
    beats_per_window = set_a[32 +: 16] / 4;
    stream_start(0, 0);
    wait_mbist_release(first, length);
    check_run_length(length, "started in reset");
    mbist_wait_done(1'b0, status);
    if (status !== expected) begin
      fail($sformatf("MBIST_STATUS %h after a run started in reset, expected %h", status, expected));
    end
    control_wait_clear(APPLY, control);
    if (!control[RUNNING]) begin
      fail($sformatf("CONTROL %h: the apply sent during MBIST did not start the detector", control));
    end
    wait_decisions(expected_count / 3, 100000);

    // a start in traffic: the datapath is held, windows are lost, and the case restarts from
    // stream sample 0 when the run ends; a second start while busy is ignored
    counts_valid = 1'b0;
    hold_exempt = 1'b1;
    mbist_start();
    wait_mbist_hold(400, 4000, first);
    stream_restart();
    mbist_busy(busy);
    if (busy !== 1'b1) begin
      fail("MBIST_CTRL does not capture busy while the run lasts");
    end
    mbist_start();
    wait_mbist_release(first, length);
    check_run_length(length, "in traffic");
    hold_exempt = 1'b0;
    mbist_wait_done(1'b0, status);
    if (status !== expected) begin
      fail($sformatf("MBIST_STATUS %h after a run in traffic, expected %h", status, expected));
    end
    for (int i = 0; i < 8; i++) begin
      mbist_busy(busy);
      if (busy !== 1'b0) begin
        fail("a start while busy began a second run");
      end
    end
    wait_decisions(expected_count / 3, 100000);

    // rst_n during a run: the TAP reads aborted
    hold_exempt = 1'b1;
    mbist_start();
    wait_mbist_hold(400, 4000, first);
    stream_restart();
    clk_cycles(600);
    clk_offset();
    rst_and_restart(80.0);
    hold_exempt = 1'b0;
    mbist_wait_done(1'b0, status);
    if (!status[3] || status[0] || status[2]) begin
      fail($sformatf("MBIST_STATUS %h after rst_n during a run, expected aborted", status));
    end
    wait_stream_end();

    // a run with the detector idle holds smp_ready low for exactly the run and the restart
    @(negedge clk);
    source_on = 1'b0;
    load_case("workload");
    clk_cycles(200);
    if (smp_ready !== 1'b1) begin
      fail("smp_ready not high with the detector idle before a run");
    end
    mbist_hold_exact(length);
    note($sformatf("MBIST run from idle held smp_ready low for %0d cycles", length));
    if (length != MBIST_HOLD) begin
      fail($sformatf("MBIST run from idle held smp_ready low for %0d cycles, expected %0d", length, MBIST_HOLD));
    end
    mbist_wait_done(1'b0, status);
    if (status !== expected) begin
      fail($sformatf("MBIST_STATUS %h after a run from idle, expected %h", status, expected));
    end

    // the workload case after the run, so that all twelve buffers and every path-memory field come
    // back from the MBIST channels; with windows of 512 steps, the slots of windows 7 and 9 are
    // reused with their last step count wrapped to 0
    stream_start(0, 0);
    burst_after_pause(19 * beats_per_window, 4, "at the start of window 19");
    burst_after_pause(21 * beats_per_window - 1, 4, "at the end of window 20's body");
    source_stop = MAX_BEATS;
    wait_stream_end();
  endtask

  // Stop the source before the given beat, let the trellis catch up and the older windows drain,
  // then offer beats back to back. Every row that they need is then free and no decision write is
  // pending, so each beat must be taken in its own cycle.
  task automatic burst_after_pause(input int beat, input int count, input string where);
    int waited;
    source_stop = beat;
    waited = 0;
    while (source_index < beat && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (source_index < beat) begin
      fail($sformatf("the input did not reach beat %0d %s", beat, where));
    end
    clk_cycles(7500);
    @(negedge clk);
    source_stop = beat + count;
    @(posedge clk);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (!smp_fire) begin
        fail($sformatf("beat %0d %s, offered after a pause, was not taken at once", beat + i, where));
      end
    end
  endtask

  // Cycles of smp_ready low for a run started with smp_ready high, and the macros' accesses in them.
  task automatic mbist_hold_exact(output int length);
    int waited;
    length = 0;
    fork
      mbist_start();
      begin
        waited = 0;
        while (smp_ready !== 1'b0 && waited < 20000) begin
          @(negedge clk);
          waited++;
        end
        macro_counts_start();
        while (smp_ready === 1'b0 && length < 20000) begin
          @(negedge clk);
          length++;
        end
        macro_counts_check("while a run from idle held smp_ready low");
      end
    join
  endtask

  task automatic check_run_length(input int length, input string where);
    note($sformatf("MBIST run %s held the datapath for %0d cycles", where, length));
    if (length < 2300 || length > 3400) begin
      fail($sformatf("MBIST run %s took %0d cycles, the specification gives about 2,600", where, length));
    end
  endtask

  // TEST: MBIST FAULT
  // One or two stuck-at cells (+fault_inst, +fault_inst2). A stuck-at-1 cell is
  // first read wrong by up(r0, w1) and a stuck-at-0 cell by up(r1, w0), both at its own row, and
  // every macro reads the same row in the same cycle. The expected report is the earliest of these
  // reads, then the lowest macro number, then the lowest bit; with no fault it is a passing run.
  task automatic mbist_expected(output logic [22:0] expected, output int faults);
    string fault_inst;
    string suffix;
    int fault_addr;
    int fault_bit;
    int fault_value;
    int macro;
    int order;
    int best_order;
    int best_macro;
    int best_addr;
    int best_bit;
    faults = 0;
    best_order = 0;
    best_macro = 0;
    best_addr = 0;
    best_bit = 0;
    for (int f = 0; f < 2; f++) begin
      suffix = (f == 0) ? "" : $sformatf("%0d", f + 1);
      fault_inst = "";
      fault_addr = 0;
      fault_bit = 0;
      fault_value = 0;
      if (!$value$plusargs({"fault_inst", suffix, "=%s"}, fault_inst)) begin
        continue;
      end
      void'($value$plusargs({"fault_addr", suffix, "=%d"}, fault_addr));
      void'($value$plusargs({"fault_bit", suffix, "=%d"}, fault_bit));
      void'($value$plusargs({"fault_value", suffix, "=%d"}, fault_value));
      macro = expected_macro(fault_inst);
      if (macro < 0) begin
        fail($sformatf("+fault_inst%s=%s names no macro of the detector", suffix, fault_inst));
        continue;
      end
      order = (fault_value != 0) ? fault_addr : 256 + fault_addr;
      if (faults == 0 || order < best_order || (order == best_order && macro < best_macro)
          || (order == best_order && macro == best_macro && fault_bit < best_bit)) begin
        best_order = order;
        best_macro = macro;
        best_addr = fault_addr;
        best_bit = fault_bit;
      end
      faults++;
    end
    expected = (faults == 0) ? 23'h000002 : {6'(best_bit), 8'(best_addr), 5'(best_macro), 4'b0110};
  endtask

  task automatic test_mbist_fault();
    int faults;
    logic [22:0] status;
    logic [22:0] expected;
    logic busy;
    mbist_expected(expected, faults);
    if (faults == 0) begin
      fail("test mbist_fault needs +fault_inst");
      return;
    end
    power_up(100.0, 100.0, 40.0);
    tap_to_idle();
    macro_counts_start();
    mbist_start();
    mbist_busy(busy);
    if (busy !== 1'b1) begin
      fail("MBIST_CTRL does not capture busy while the run lasts");
    end
    mbist_wait_done(1'b0, status);
    macro_counts_check("in a run with the detector never started");
    if (status !== expected) begin
      fail($sformatf("MBIST_STATUS %h (macro %0d row %0d bit %0d, fail %b), expected %h (macro %0d row %0d bit %0d)",
                     status, status[8:4], status[16:9], status[22:17], status[2], expected, expected[8:4],
                     expected[16:9], expected[22:17]));
    end
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [15:0] control;
    logic [15:0] value;
    logic [127:0] counters;
    logic bit_out;
    int id;
    int seen_reset;
    load_case("short");
    power_up(100.0, 100.0, 40.0);
    configure(set_a);
    stream_start(0, 0);
    wait_decisions(8, 100000);

    // ring_rst_n alone: the clk side keeps running
    ring_reset_in_traffic(40.0);
    ring_read(ADDR_CONTROL, control);
    if (control !== 16'h0040) begin
      fail($sformatf("CONTROL reads %h after ring_rst_n", control));
    end
    write_set(set_a);
    wait_decisions(16, 100000);

    // trst_n alone, in a DR scan
    tap_to_idle();
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b1, bit_out);
    pulse_trst_running(25.0);
    tap_read_idcode("after trst_n in traffic");
    wait_decisions(24, 100000);

    // rst_n alone: ports idle from the third edge, the ring sees it, an apply and a snapshot sent
    // during it wait for its end, and smp_valid is high from the first cycle after it
    ring_idle();
    clk_offset();
    fork
      pulse_rst(120.0);
      begin
        wait_clk_reset_acts();
        stream_restart();
      end
      begin
        seen_reset = 0;
        for (int i = 0; i < 30 && seen_reset == 0; i++) begin
          ring_read(ADDR_CONTROL, value);
          if (value[CLK_IN_RESET]) begin
            seen_reset = 1;
          end
        end
        if (seen_reset == 0) begin
          fail("CONTROL never shows the clk domain in reset");
        end
        ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0007, id);
        ring_wait(id);
      end
    join
    wait_clk_reset_end();
    control_wait_clear(APPLY, control);
    control_wait_clear(SNAPSHOT, control);
    if (control[ABORTED]) begin
      fail("an apply sent while the clk domain was in reset was aborted");
    end
    read_counters(counters);
    if (counters[63:0] !== 64'd0 || counters[127:96] !== 32'd0 || counters[95:64] > 32'd200) begin
      fail($sformatf("counters after rst_n: %s", counters_text(counters)));
    end
    for (int i = 0; i < 11; i++) begin
      ring_post({CMD_READ, 6'd0, set_address(i)}, 16'd0, id);
    end
    ring_wait(id);
    wait_decisions(8, 100000);
    snapshot_check("after rst_n");

    // rst_n in each cycle around a transfer: nothing is taken or offered once it acts, and the
    // first decision after it is stream sample L
    for (int k = 0; k < 6; k++) begin
      for (int guard = 0; guard < 20000 && !(k % 2 == 0 ? dec_fire : smp_fire); guard++) begin
        @(negedge clk);
      end
      @(posedge clk);
      clk_cycles(k);
      #(period_ns * (0.1 + 0.8 * pick(1000) / 1000.0));
      rst_and_restart(64.0 + pick(40));
      wait_decisions(4, 100000);
    end
    wait_stream_end();

    // rst_n once the case has run to its end, and the whole case again
    clk_cycles(2000);
    rst_and_restart(64.0);
    wait_stream_end();

    test_mode_resets();
    scan_shift_recovery();
  endtask

  // TEST MODE
  // With test_mode high and scan_en low the detector works as in functional mode, except that the
  // reset synchronizers are bypassed: rst_n and ring_rst_n act at the first rising edge of their clock
  // after they fall, and end at the first after they rise.
  task automatic test_mode_resets();
    int id;
    @(negedge clk);
    source_on = 1'b0;
    ring_idle();
    ring_hold = 1'b1;
    clk_cycles(100);
    if (smp_ready !== 1'b1) begin
      fail("smp_ready not high with the detector idle before test mode");
    end
    @(negedge clk);
    test_mode = 1'b1;
    clk_cycles(4);

    // ring_rst_n falls between the header and the data word of a packet: the data word is lost
    ring_post({CMD_READ, 6'd0, ADDR_ID}, 16'd0, id);
    @(negedge ring_clk);
    ring_hold = 1'b0;
    @(posedge ring_clk);
    #1.0;
    ring_hold = 1'b1;
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    ring_wait(id);
    if (!packet_dropped[id % RING_SLOTS]) begin
      fail("in test mode, a packet was answered though ring_rst_n fell before its data word");
    end

    // a packet that starts at the first edge after ring_rst_n rises is answered
    ring_cycles(3);
    ring_post({CMD_READ, 6'd0, ADDR_ID}, 16'd0, id);
    ring_offset();
    ring_rst_n = 1'b1;
    ring_hold = 1'b0;
    ring_wait(id);
    if (packet_dropped[id % RING_SLOTS] || response_data[id % RING_SLOTS] !== 16'h5053) begin
      fail("in test mode, no answer to a packet that starts at the first edge after ring_rst_n");
    end

    // rst_n: smp_ready is low after the first rising edge
    clk_offset();
    fork
      begin
        rst_n = 1'b0;
        @(posedge clk);
        @(negedge clk);
        if (smp_ready !== 1'b0) begin
          fail("in test mode, smp_ready still high after the first rising edge with rst_n low");
        end
        clk_cycles(8);
        clear_of_clk_edge();
        rst_n = 1'b1;
      end
      begin
        wait_clk_reset_acts();
        stream_restart();
      end
    join
    wait_clk_reset_end();

    // the case in test mode
    configure(set_a);
    stream_start(15, 15);
    wait_stream_end();
    ring_idle();
    ring_hold = 1'b1;
  endtask

  // SCAN SHIFT
  // Random data through the chains, then all three resets in functional mode, after which the
  // detector must run the case as after power-up. While test_mode and scan_en are high the BIST
  // clock gate must pass every edge of clk, which the clock-gate model counts. A netlist whose gate
  // runs from the kit's model (the final netlist, where the layout resized it) has no count, and
  // there the shift check of every scan chain covers that clock's flops.
  task automatic scan_shift_recovery();
    @(negedge clk);
    source_on = 1'b0;
    sink_hold = 1'b1;
    scan_shift = 1'b1;
    counts_valid = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    bench_models::gate_edges = 0;
    bench_models::gate_passed = 0;
    bench_models::scan_enabled = test_mode === 1'b1;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      scan_in = 16'(pick(65536));
    end
    bench_models::scan_enabled = 1'b0;
    scan_en = 1'b0;
    if (bench_models::gate_edges == 0) begin
      note("no clock-gate model counted edges in scan shift, so the BIST clock's test enable is not checked here");
    end else if (bench_models::gate_passed != bench_models::gate_edges) begin
      fail($sformatf("with test_mode and scan_en high the BIST clock passed %0d of %0d clk edges",
                     bench_models::gate_passed, bench_models::gate_edges));
    end else begin
      note($sformatf("with test_mode and scan_en high the BIST clock passed all %0d clk edges", bench_models::gate_edges));
    end
    scan_in = 16'd0;
    @(negedge clk);
    test_mode = 1'b0;
    tms = 1'b1;
    trst_n = 1'b0;
    clear_of_ring_edge();
    ring_rst_n = 1'b0;
    clear_of_clk_edge();
    rst_n = 1'b0;
    wait_clk_reset_acts();
    stream_restart();
    while (!ring_reset_active) begin
      @(negedge ring_clk);
    end
    scan_shift = 1'b0;
    power_up(100.0, 100.0, 40.0);
    ring_hold = 1'b0;
    configure(set_a);
    stream_start(0, 0);
    wait_stream_end();
  endtask

  // A further case after the run's own, from a reset of the clk domain and with gaps on both streams.
  task automatic run_next_case(input string name);
    @(negedge clk);
    source_on = 1'b0;
    hold_exempt = 1'b0;
    load_case(name);
    ring_idle();
    fork
      pulse_rst(64.0);
      begin
        wait_clk_reset_acts();
        stream_restart();
      end
    join
    wait_clk_reset_end();
    configure(set_a);
    stream_start(15, 15);
    wait_stream_end();
  endtask

  // TEST: RESETS AT THEIR MINIMUM LENGTH
  task automatic test_reset_min();
    logic [3:0] captured;
    logic [15:0] control;
    logic [15:0] value;
    logic [22:0] status;
    int first;
    int seen_reset;
    load_case("short");
    power_up(64.0, 32.0, 10.0);
    configure(set_a);
    stream_start(0, 0);
    wait_decisions(4, 100000);

    // rst_n alone during an MBIST run: the ring and the TAP both see it
    hold_exempt = 1'b1;
    tap_to_idle();
    mbist_start();
    wait_mbist_hold(400, 4000, first);
    stream_restart();
    clk_cycles(300);
    seen_reset = 0;
    fork
      begin
        ring_offset();
        rst_and_restart(64.0);
      end
      begin
        for (int i = 0; i < 12; i++) begin
          ring_read(ADDR_CONTROL, value);
          if (value[CLK_IN_RESET]) begin
            seen_reset = 1;
          end
        end
      end
    join
    hold_exempt = 1'b0;
    if (seen_reset == 0) begin
      fail("the ring side did not see rst_n at its minimum length");
    end
    mbist_wait_done(1'b0, status);
    if (!status[3] || status[0]) begin
      fail($sformatf("MBIST_STATUS %h after rst_n at its minimum length during a run", status));
    end
    wait_decisions(4, 100000);

    // ring_rst_n alone at its minimum length
    ring_reset_in_traffic(32.0);
    write_set(set_a);
    ring_read(ADDR_CONTROL, control);
    if (control !== 16'h0040) begin
      fail($sformatf("CONTROL reads %h after ring_rst_n", control));
    end
    wait_decisions(8, 100000);

    // trst_n alone at its minimum length, with tck running and with tck stopped
    tap_to_idle();
    tap_load_ir(IR_BYPASS, captured);
    pulse_trst_running(10.0);
    tap_read_idcode("after trst_n at its minimum length");
    tap_load_ir(IR_BYPASS, captured);
    pulse_trst_stopped(10.0);
    tap_read_idcode("after trst_n at its minimum length with tck stopped");
    wait_decisions(12, 100000);

    // all three together at their minimum length
    ring_idle();
    clk_offset();
    fork
      begin
        clear_of_clk_edge();
        rst_n = 1'b0;
        #64.0;
        clear_of_clk_edge();
        rst_n = 1'b1;
      end
      begin
        clear_of_ring_edge();
        ring_rst_n = 1'b0;
        #32.0;
        clear_of_ring_edge();
        ring_rst_n = 1'b1;
      end
      begin
        trst_n = 1'b0;
        tms = 1'b1;
        #10.0;
        trst_n = 1'b1;
      end
      begin
        wait_clk_reset_acts();
        stream_restart();
      end
    join
    wait_ring_reset_end();
    wait_clk_reset_end();
    tap_to_idle();
    tap_read_idcode("after all three resets");
    ring_read(ADDR_CONTROL, control);
    if (control !== 16'h0000) begin
      fail($sformatf("CONTROL reads %h after all three resets", control));
    end
    configure(set_a);
    wait_stream_end();
  endtask

  // TEST: RESETS AGAINST THE RING HANDSHAKES
  // Each reset is asserted at steps of 5.25 clk cycles (4.5 ns, under a ring_clk period) across an apply
  // or a snapshot, so that it falls in every ring_clk cycle of the handshake at changing clk phases.
  // Nothing may hang, and nothing may happen again without a new request.
  int aborted_count = 0;
  int done_count = 0;

  // SETTLING BOUNDS
  // A four-phase transfer with a two-flop synchronizer at each end ends within nine cycles of the
  // slower clock and eight of the faster, and a ring read shows the clk side's state three ring_clk
  // cycles later. A lost or repeated transfer therefore shows within 13 ring_clk cycles, or 10 tck
  // cycles between the TAP and clk, and the waits that look for one use 16 and 12.
  localparam int RING_SETTLE = 16;
  localparam int TAP_SETTLE = 12;
  localparam int RING_STEPS = 20;

  task automatic test_handshake_ring(input bit from_power_up);
    if (from_power_up) begin
      load_case("short");
      power_up(100.0, 100.0, 40.0);
    end
    write_set(set_a);
    beats_per_window = set_a[32 +: 16] / 4;
    aborted_count = 0;
    for (int k = 0; k < RING_STEPS; k++) begin
      apply_against_reset(k, 1'b0);
    end
    if (aborted_count == 0) begin
      fail("no apply ended with the aborted bit, though rst_n fell in every cycle of one");
    end
    for (int k = 0; k < RING_STEPS; k++) begin
      apply_against_reset(k, 1'b1);
    end
    write_set(set_a);
    configure(set_a);
    aborted_count = 0;
    for (int k = 0; k < RING_STEPS; k++) begin
      snapshot_against_reset(k, 1'b0);
    end
    if (aborted_count == 0) begin
      fail("no snapshot ended with the aborted bit, though rst_n fell in every cycle of one");
    end
    for (int k = 0; k < RING_STEPS; k++) begin
      snapshot_against_reset(k, 1'b1);
    end
    write_set(set_a);
    @(negedge clk);
    source_on = 1'b0;
    rst_and_restart(64.0);
    stream_start(0, 0);
    wait_stream_end();
  endtask

  task automatic apply_against_reset(input int step, input bit ring_side);
    logic [15:0] control;
    int id;
    ring_idle();
    @(negedge ring_clk);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0003, id);
    @(posedge ring_clk);
    #(step * 5.25 * period_ns);
    if (ring_side) begin
      pulse_ring_rst(32.0);
    end else begin
      pulse_rst(64.0);
    end
    ring_wait(id);
    wait_ring_reset_end();
    wait_clk_reset_end();
    control_wait_clear(APPLY, control);
    control_wait_clear(CLK_IN_RESET, control);
    ring_cycles(RING_SETTLE);
    ring_read(ADDR_CONTROL, control);
    if (verbose) begin
      note($sformatf("apply against %s at step %0d: CONTROL %h", ring_side ? "ring_rst_n" : "rst_n", step, control));
    end
    if (control[ABORTED] && control[RUNNING]) begin
      fail($sformatf("CONTROL %h: an aborted apply started the detector", control));
    end
    if (control[ABORTED]) begin
      aborted_count++;
    end
    if (!control[RUNNING]) begin
      expect_idle = 1'b1;
      idle_reason = $sformatf("the apply was lost to a reset (step %0d), and nothing may repeat it", step);
      ring_cycles(RING_SETTLE);
      expect_idle = 1'b0;
      ring_read(ADDR_CONTROL, control);
      if (control[RUNNING]) begin
        fail("the detector started without an apply");
      end
      if (ring_side) begin
        write_set(set_a);
      end
      apply(1'b1, control);
      control_wait_set(RUNNING, control);
    end
    expect_ready(6000, clk_cycles_in(8.0 * RING_SETTLE), "after an apply met a reset");
    ring_write(ADDR_CONTROL, 16'h0008);
    pulse_rst(64.0);
    wait_clk_reset_end();
    if (ring_side) begin
      write_set(set_a);
    end
  endtask

  task automatic snapshot_against_reset(input int step, input bit ring_side);
    logic [15:0] control;
    logic [127:0] first;
    logic [127:0] second;
    int id;
    ring_idle();
    @(negedge ring_clk);
    ring_post({CMD_WRITE, 6'd0, ADDR_CONTROL}, 16'h0004, id);
    @(posedge ring_clk);
    #(step * 5.25 * period_ns);
    if (ring_side) begin
      pulse_ring_rst(32.0);
    end else begin
      pulse_rst(64.0);
    end
    ring_wait(id);
    wait_ring_reset_end();
    wait_clk_reset_end();
    control_wait_clear(SNAPSHOT, control);
    control_wait_clear(CLK_IN_RESET, control);
    if (control[ABORTED]) begin
      aborted_count++;
    end
    if (ring_side) begin
      write_set(set_a);
    end else begin
      apply(1'b1, control);
    end
    expect_ready(6000, clk_cycles_in(8.0 * RING_SETTLE), "after a snapshot met a reset");
    read_counters(first);
    ring_cycles(RING_SETTLE);
    read_counters(second);
    if (first !== second) begin
      fail($sformatf("snapshot registers changed without a request (step %0d): %s, then %s", step,
                     counters_text(first), counters_text(second)));
    end
    snapshot_check("after a snapshot met a reset");
    ring_write(ADDR_CONTROL, 16'h0008);
  endtask

  // smp_ready must come up within a bound and then stay up while no beat is offered.
  task automatic expect_ready(input int limit, input int steady, input string where);
    int waited;
    waited = 0;
    while (smp_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (smp_ready !== 1'b1) begin
      fail($sformatf("smp_ready stays low %s", where));
    end
    for (int i = 0; i < steady; i++) begin
      @(negedge clk);
      if (smp_ready !== 1'b1) begin
        fail($sformatf("smp_ready fell with no request %s", where));
        break;
      end
    end
  endtask

  // TEST: RESETS AGAINST THE MBIST HANDSHAKES
  task automatic test_handshake_mbist(input bit from_power_up);
    logic [22:0] status;
    logic [15:0] control;
    realtime start;
    real run_ns;
    if (from_power_up) begin
      load_case("short");
      power_up(100.0, 100.0, 40.0);
    end
    configure(set_a);
    hold_exempt = 1'b1;
    counts_valid = 1'b0;
    tap_to_idle();

    // a reference run gives the time from the start to its end
    mbist_start();
    #1.0;
    start = tap_start_time;
    for (int guard = 0; guard < 2000 && smp_ready !== 1'b0; guard++) begin
      @(negedge clk);
    end
    expect_ready(6000, 0, "after the reference MBIST run");
    run_ns = $realtime - start;
    note($sformatf("MBIST run ends %0.1f ns after its start", run_ns));
    mbist_wait_done(1'b0, status);
    if (status !== 23'h000002) begin
      fail($sformatf("MBIST_STATUS %h after the reference run", status));
    end

    // the start against rst_n and against trst_n
    // rst_n falls from 60 ns before the start's Update-DR edge to 140 ns after it.
    aborted_count = 0;
    for (int k = 0; k < 12; k++) begin
      fork
        mbist_start();
        begin
          wait (tap_state == SHIFT_DR && tap_ir == IR_MBIST_CTRL);
          #(1.0 + k * 17.1);
          pulse_rst(64.0);
        end
      join
      mbist_after_reset(1'b0, "the start met rst_n");
    end
    if (aborted_count == 0) begin
      fail("no MBIST run ended aborted, though rst_n fell across its start");
    end
    // trst_n falls from 1 ns to 164 ns after the start, at steps shorter than a tck period, so that it
    // meets every tck cycle of the start handshake.
    for (int k = 0; k < 10; k++) begin
      mbist_start();
      #(1.0 + k * 18.1);
      tms = 1'b1;
      trst_n = 1'b0;
      #10.0;
      trst_n = 1'b1;
      mbist_after_reset(1'b1, "the start met trst_n");
    end

    // the end of a run against rst_n and against trst_n
    // rst_n falls from 75 ns before the end of a run to 32 ns after it. A fall before that ends the run
    // aborted, as a reset in mid-run does.
    aborted_count = 0;
    done_count = 0;
    for (int k = 0; k < 12; k++) begin
      mbist_start();
      #(run_ns - 75.0 + k * 9.7);
      pulse_rst(64.0);
      mbist_after_reset(1'b0, "the end met rst_n");
    end
    if (aborted_count == 0 || done_count == 0) begin
      fail("rst_n across the end of a run never gave both an aborted and a finished run");
    end
    // trst_n falls from 60 ns before the end to 46 ns after it.
    for (int k = 0; k < 9; k++) begin
      mbist_start();
      #(run_ns - 60.0 + k * 13.3);
      tms = 1'b1;
      trst_n = 1'b0;
      #10.0;
      trst_n = 1'b1;
      mbist_after_reset(1'b1, "the end met trst_n");
    end

    // the handshakes still work
    mbist_start();
    mbist_wait_done(1'b1, status);
    if (status !== 23'h000002) begin
      fail($sformatf("MBIST_STATUS %h after the resets", status));
    end
    hold_exempt = 1'b0;
    @(negedge clk);
    source_on = 1'b0;
    rst_and_restart(64.0);
    stream_start(0, 0);
    wait_stream_end();
  endtask

  // After a reset met an MBIST handshake: the TAP comes back to idle, the detector runs again,
  // and no second run follows. A run that trst_n met goes on to its end, which the bench waits for.
  // smp_ready must then come up within half a run of the apply, so that a second run started at any
  // time since the reset fails the check. The steady part covers the settling bound after that.
  task automatic mbist_after_reset(input bit tap_side, input string where);
    logic [3:0] flags;
    logic [15:0] control;
    int waited;
    wait_clk_reset_end();
    tap_to_idle();
    if (tap_side) begin
      waited = 0;
      while (smp_ready !== 1'b1 && waited < 2 * MBIST_HOLD) begin
        @(negedge clk);
        waited++;
      end
      if (smp_ready !== 1'b1) begin
        fail($sformatf("the MBIST run does not end after %s", where));
      end
    end
    mbist_wait_flags(1'b0, flags);
    if (flags[2]) begin
      fail($sformatf("MBIST_STATUS flags %b report a fault after %s", flags, where));
    end
    if (flags[3]) begin
      aborted_count++;
    end else if (flags[1]) begin
      done_count++;
    end
    ring_read(ADDR_CONTROL, control);
    if (!control[RUNNING]) begin
      apply(1'b1, control);
    end
    expect_ready(MBIST_HOLD / 2, clk_cycles_in(20.0 * TAP_SETTLE), $sformatf("after %s", where));
    if (verbose) begin
      note($sformatf("%s: MBIST_STATUS flags %b", where, flags));
    end
  endtask

  // DISPATCH
  initial begin : bench_main
    int unsigned phase;
    string next_case;
    errors = 0;
    finished = 1'b0;
    edge_checks = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    smp_valid = 1'b0;
    smp_data = 64'd0;
    dec_ready = 1'b0;
    pt_in = 256'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    scan_in = 16'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    test_name = "workload";
    seed = 1;
    period_ns = 0.851;
    verbose = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    random_main = 32'h9E3779B9 ^ seed;
    random_source = 32'h85EBCA6B ^ (seed << 1);
    random_sink = 32'hC2B2AE35 ^ (seed << 2);
    random_bus = 32'h27D4EB2F ^ (seed << 3);
    random_ring = 32'h165667B1 ^ (seed << 4);
    for (int i = 0; i < 8; i++) begin
      void'(pick(2));
    end

    // clocks: clk's two phases add up to its period in picoseconds
    phase = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (phase / 2) / 1000.0;
    clk_low_ns = (phase - phase / 2) / 1000.0;
    clk_phase_ns = 0.1 + pick(700) / 1000.0;
    ring_phase_ns = 0.2 + pick(7000) / 1000.0;
    tck_phase_ns = 0.3 + pick(18000) / 1000.0;
    tck_enable = 1'b1;
    clocks_ready = 1'b1;
    shadow_defaults();
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    #1.0;
    edge_checks = 1'b1;

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "geometry": test_geometry();
      "apply": test_apply();
      "ring": test_ring();
      "tap": test_tap();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "handshake_ring": test_handshake_ring(1'b1);
      "handshake_mbist": test_handshake_mbist(1'b1);
      "handshakes": begin
        test_handshake_ring(1'b1);
        test_handshake_mbist(1'b0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("then=%s", next_case)) begin
      run_next_case(next_case);
    end
    clk_cycles(20);
    if (extra_beats > 0) begin
      note($sformatf("%0d decision beats beyond expected.hex (a window past the case's last)", extra_beats));
    end
    note($sformatf("%0d clk cycles", cycle));
    finish_bench();
  end

  // WATCHDOG
  initial begin : watchdog
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_bench();
  end

endmodule
