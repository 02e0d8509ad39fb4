// Unit bench of the ring node, the configuration crossing, the TAP and the resets.
`timescale 1ns / 1ps

module control_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b1;

  always begin
    #0.425 clk = 1'b1;
    #0.426 clk = 1'b0;
  end

  always begin
    #4.0 ring_clk = !ring_clk;
  end

  always begin
    #10.0;
    if (tck_running) begin
      tck = !tck;
    end
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  // DEVICE
  logic         clk_rst;
  logic         ring_rst;
  logic         apply_start;
  logic         apply_run;
  logic [7:0]   apply_gain;
  logic [9:0]   apply_lead_in;
  logic [9:0]   apply_body;
  logic [9:0]   apply_tail;
  logic [111:0] apply_taps;
  logic         apply_busy;
  logic         snapshot_start;
  logic         snapshot_busy;
  logic         transfer_aborted;
  logic         clk_in_reset;
  logic         clk_running;
  logic [31:0]  snapshot_windows;
  logic [31:0]  snapshot_symbols;
  logic [31:0]  snapshot_idle;
  logic [31:0]  snapshot_stall;
  logic [111:0] cfg_taps0;
  logic [111:0] cfg_taps1;
  logic [7:0]   cfg_gain0;
  logic [7:0]   cfg_gain1;
  logic         cfg_set;
  logic [9:0]   cfg_lead_in;
  logic [9:0]   cfg_body;
  logic [9:0]   cfg_tail;
  logic         cfg_run;
  logic         snapshot_take;
  logic [31:0]  cnt_windows;
  logic [31:0]  cnt_symbols;
  logic [31:0]  cnt_idle;
  logic [31:0]  cnt_stall;
  logic         start_request;
  logic         start_acknowledge;
  logic         status_request;
  logic         status_acknowledge;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic         result_fail;
  logic [4:0]   result_macro;
  logic [7:0]   result_addr;
  logic [5:0]   result_bit;

  reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_out(clk_rst)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_out(ring_rst)
  );

  control_ring u_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .apply_start(apply_start),
    .apply_run(apply_run),
    .apply_gain(apply_gain),
    .apply_lead_in(apply_lead_in),
    .apply_body(apply_body),
    .apply_tail(apply_tail),
    .apply_taps(apply_taps),
    .apply_busy(apply_busy),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .transfer_aborted(transfer_aborted),
    .clk_in_reset(clk_in_reset),
    .clk_running(clk_running),
    .snapshot_windows(snapshot_windows),
    .snapshot_symbols(snapshot_symbols),
    .snapshot_idle(snapshot_idle),
    .snapshot_stall(snapshot_stall)
  );

  config_sync u_config (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .apply_start(apply_start),
    .apply_run(apply_run),
    .apply_gain(apply_gain),
    .apply_lead_in(apply_lead_in),
    .apply_body(apply_body),
    .apply_tail(apply_tail),
    .apply_taps(apply_taps),
    .apply_busy(apply_busy),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .transfer_aborted(transfer_aborted),
    .clk_in_reset(clk_in_reset),
    .clk_running(clk_running),
    .snapshot_windows(snapshot_windows),
    .snapshot_symbols(snapshot_symbols),
    .snapshot_idle(snapshot_idle),
    .snapshot_stall(snapshot_stall),
    .clk(clk),
    .rst(clk_rst),
    .cfg_taps0(cfg_taps0),
    .cfg_taps1(cfg_taps1),
    .cfg_gain0(cfg_gain0),
    .cfg_gain1(cfg_gain1),
    .cfg_set(cfg_set),
    .cfg_lead_in(cfg_lead_in),
    .cfg_body(cfg_body),
    .cfg_tail(cfg_tail),
    .cfg_run(cfg_run),
    .snapshot_take(snapshot_take),
    .cnt_windows(cnt_windows),
    .cnt_symbols(cnt_symbols),
    .cnt_idle(cnt_idle),
    .cnt_stall(cnt_stall)
  );

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .clk_reset(clk_rst),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .result_fail(result_fail),
    .result_macro(result_macro),
    .result_addr(result_addr),
    .result_bit(result_bit)
  );

  mbist_sync u_mbist_sync (
    .clk(clk),
    .rst(clk_rst),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done)
  );

  // COUNTER SOURCE
  // Four counters from one live count, so a snapshot mixing two moments shows.
  logic [31:0] live_count;
  logic [31:0] snapshot_count;

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      live_count <= 32'd0;
      snapshot_count <= 32'd0;
    end else begin
      live_count <= live_count + 32'd1;
      if (snapshot_take) begin
        snapshot_count <= live_count;
      end
    end
  end

  assign cnt_windows = snapshot_count;
  assign cnt_symbols = snapshot_count * 32'd3;
  assign cnt_idle = snapshot_count ^ 32'h5A5A_A5A5;
  assign cnt_stall = ~snapshot_count;

  // MBIST CONTROLLER STAND-IN
  int          run_cycles = 200;
  int          run_left;
  logic        fault_to_report = 1'b1;

  initial begin
    result_fail = 1'b0;
    result_macro = 5'd0;
    result_addr = 8'd0;
    result_bit = 6'd0;
  end

  always @(posedge clk) begin
    if (clk_rst) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      run_left <= 0;
    end else begin
      mbist_done <= 1'b0;
      if (mbist_start && !mbist_busy) begin
        mbist_busy <= 1'b1;
        run_left <= run_cycles;
        result_fail <= 1'b0;
        result_macro <= 5'd0;
        result_addr <= 8'd0;
        result_bit <= 6'd0;
      end else if (mbist_busy) begin
        run_left <= run_left - 1;
        if (run_left == 1) begin
          mbist_busy <= 1'b0;
          mbist_done <= 1'b1;
          result_fail <= fault_to_report;
          result_macro <= fault_to_report ? 5'd19 : 5'd0;
          result_addr <= fault_to_report ? 8'hA7 : 8'd0;
          result_bit <= fault_to_report ? 6'd45 : 6'd0;
        end
      end
    end
  end

  // EVENT COUNTS
  int applies_taken = 0;
  int snapshots_taken = 0;
  int runs_started = 0;
  int statuses_taken = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (u_config.apply_take) begin
      applies_taken++;
    end
    if (snapshot_take) begin
      snapshots_taken++;
    end
    if (mbist_start) begin
      runs_started++;
    end
  end

  int start_requests = 0;
  logic start_request_before = 1'b0;

  always @(posedge tck) begin
    if (trst_n && u_tap.status_take) begin
      statuses_taken++;
    end
    if (start_request && !start_request_before) begin
      start_requests++;
    end
    start_request_before = start_request;
  end

  // PORT RULES
  logic ring_rst_before = 1'b1;

  always @(posedge ring_clk) begin
    if (ring_rst_before && ring_out_valid) begin
      $display("ERROR: ring_out_valid high in a cycle after the ring reset took effect");
      errors++;
    end
    ring_rst_before = ring_rst;
  end

  always @(negedge trst_n) begin
    #0.001;
    if (tdo_en !== 1'b0) begin
      $display("ERROR: tdo_en not low at once when trst_n falls");
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  // RING DRIVER
  logic [15:0] ring_words [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_words.push_back(ring_out_data);
    end
  end

  task automatic ring_send(input logic [15:0] header, input logic [15:0] data);
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #0.5;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
  endtask

  // The node answers one cycle after each word, so the reply is sampled at fixed times.
  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data,
                               output logic [15:0] header_back, output logic [15:0] data_back);
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #0.5;
    check(ring_out_valid === 1'b1, $sformatf("no header out for %h", header));
    header_back = ring_out_data;
    ring_in_data = data;
    @(posedge ring_clk);
    #0.5;
    check(ring_out_valid === 1'b1, $sformatf("no data out for %h", header));
    data_back = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] header_back;
    logic [15:0] data_back;
    ring_transfer({2'b00, 6'd0, address}, data, header_back, data_back);
    check(header_back == {2'b10, 6'd0, address}, $sformatf("write response header %h", header_back));
    check(data_back == data, $sformatf("write response data %h, wrote %h", data_back, data));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [15:0] header_back;
    ring_transfer({2'b01, 6'd0, address}, 16'hDEAD, header_back, data);
    check(header_back == {2'b10, 6'd0, address}, $sformatf("read response header %h", header_back));
  endtask

  task automatic wait_control_clear(input int bit_index, input int limit);
    logic [15:0] value;
    int polls;
    polls = 0;
    ring_read(8'h01, value);
    while (value[bit_index] && polls < limit) begin
      ring_read(8'h01, value);
      polls++;
    end
    check(!value[bit_index], $sformatf("CONTROL bit %0d still set after %0d polls", bit_index, polls));
  endtask

  // RESET HELPERS
  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #100;
  endtask

  // TAP DRIVER
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan and back; head is 2 for DR and 3 for IR.
  task automatic tap_scan(input int head, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic unused;
    logic bit_out;
    tap_step(1'b1, 1'b0, unused);
    if (head == 3) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = 64'd0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      check(tdo_en === 1'b1, "tdo_en low in a shift state");
      bit_out = tdo;
      tms = (i == length - 1);
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    check(tdo_en === 1'b0, "tdo_en high after the shift state");
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_scan(3, 4, {60'd0, code}, out);
    captured = out[3:0];
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(2, length, data_in, data_out);
  endtask

  task automatic tap_status(output logic [22:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    tap_ir(4'b1001, captured);
    tap_dr(23, 64'd0, out);
    status = out[22:0];
  endtask

  task automatic tap_start_run();
    logic [3:0] captured;
    logic [63:0] out;
    tap_ir(4'b1000, captured);
    tap_dr(1, 64'd1, out);
  endtask

  task automatic tap_wait_done(input int limit, output logic [22:0] status);
    int polls;
    polls = 0;
    tap_status(status);
    while (status[0] && polls < limit) begin
      tap_status(status);
      polls++;
    end
  endtask

  // RING TEST
  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] reset_values [8];
    logic [7:0]  unused_addresses [6];

    reset_values = '{16'h5053, 16'h0000, 16'h0061, 16'd64, 16'd384, 16'd64, 16'd0, 16'd0};
    for (int a = 0; a < 8; a++) begin
      ring_read(8'(a), value);
      check(value == reset_values[a], $sformatf("register %0h reads %h after reset", a, value));
    end
    for (int k = 0; k < 7; k++) begin
      ring_read(8'h10 + 8'(k), value);
      check(value == psp_pkg::DEFAULT_TAPS[16*k +: 16], $sformatf("TAP%0d reads %h after reset", k, value));
    end
    for (int a = 8'h20; a <= 8'h27; a++) begin
      ring_read(8'(a), value);
      check(value == 16'd0, $sformatf("counter %0h reads %h after reset", a, value));
    end
    unused_addresses = '{8'h07, 8'h0F, 8'h17, 8'h1F, 8'h28, 8'hFF};
    foreach (unused_addresses[i]) begin
      ring_write(unused_addresses[i], 16'hBEEF);
      ring_read(unused_addresses[i], value);
      check(value == 16'd0, $sformatf("unused %0h reads %h", unused_addresses[i], value));
    end

    // writable fields
    ring_write(8'h02, 16'hABCD);
    ring_read(8'h02, value);
    check(value == 16'h00CD, $sformatf("LOOP_GAIN reads %h", value));
    ring_write(8'h03, 16'hFFFF);
    ring_read(8'h03, value);
    check(value == 16'h03FF, $sformatf("LEAD_IN reads %h", value));
    for (int k = 0; k < 7; k++) begin
      ring_write(8'h10 + 8'(k), 16'h1111 * 16'(k + 1));
    end
    for (int k = 0; k < 7; k++) begin
      ring_read(8'h10 + 8'(k), value);
      check(value == 16'h1111 * 16'(k + 1), $sformatf("TAP%0d reads %h", k, value));
    end

    // read-only registers
    ring_write(8'h00, 16'h1234);
    ring_read(8'h00, value);
    check(value == 16'h5053, "ID changed by a write");
    ring_write(8'h06, 16'h1234);
    ring_read(8'h06, value);
    check(value == 16'h0000, "REFUSED changed by a write");
    ring_write(8'h20, 16'h1234);
    ring_read(8'h20, value);
    check(value == 16'h0000, "WINDOWS_LO changed by a write");

    // forwarding
    ring_transfer({2'b00, 6'd5, 8'h02}, 16'h0012, header_back, data_back);
    check(header_back == {2'b00, 6'd4, 8'h02} && data_back == 16'h0012, "write with hops not forwarded with one hop less");
    ring_transfer({2'b01, 6'd1, 8'h02}, 16'h7777, header_back, data_back);
    check(header_back == {2'b01, 6'd0, 8'h02} && data_back == 16'h7777, "read with hops not forwarded with one hop less");
    ring_transfer({2'b01, 6'd63, 8'h00}, 16'h0000, header_back, data_back);
    check(header_back == {2'b01, 6'd62, 8'h00} && data_back == 16'h0000, "read with 63 hops");
    ring_transfer({2'b10, 6'd0, 8'h02}, 16'h0033, header_back, data_back);
    check(header_back == {2'b10, 6'd0, 8'h02} && data_back == 16'h0033, "response changed");
    ring_transfer({2'b10, 6'd9, 8'h02}, 16'h0034, header_back, data_back);
    check(header_back == {2'b10, 6'd9, 8'h02} && data_back == 16'h0034, "response with hops changed");
    ring_transfer({2'b11, 6'd0, 8'h02}, 16'h0035, header_back, data_back);
    check(header_back == {2'b11, 6'd0, 8'h02} && data_back == 16'h0035, "reserved packet changed");
    ring_transfer({2'b11, 6'd3, 8'h02}, 16'h0036, header_back, data_back);
    check(header_back == {2'b11, 6'd3, 8'h02} && data_back == 16'h0036, "reserved packet with hops changed");
    ring_read(8'h02, value);
    check(value == 16'h00CD, $sformatf("LOOP_GAIN changed by a packet for another node: %h", value));

    // latency and back-to-back packets
    repeat (2) @(posedge ring_clk);
    #0.5;
    ring_words.delete();
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, 6'd0, 8'h00};
    @(posedge ring_clk);
    #0.5;
    check(ring_out_valid && ring_out_data == {2'b10, 6'd0, 8'h00}, "header not out one cycle later");
    ring_in_data = 16'h0000;
    @(posedge ring_clk);
    #0.5;
    check(ring_out_valid && ring_out_data == 16'h5053, "read data not out one cycle later");
    ring_in_data = {2'b00, 6'd0, 8'h04};
    @(posedge ring_clk);
    #0.5;
    ring_in_data = 16'd144;
    @(posedge ring_clk);
    #0.5;
    ring_in_data = {2'b00, 6'd2, 8'h04};
    @(posedge ring_clk);
    #0.5;
    ring_in_data = 16'd240;
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    repeat (3) @(posedge ring_clk);
    check(ring_words.size() == 6, $sformatf("%0d words out of six", ring_words.size()));
    if (ring_words.size() == 6) begin
      check(ring_words[4] == {2'b00, 6'd1, 8'h04} && ring_words[5] == 16'd240, "third packet");
    end
    ring_read(8'h04, value);
    check(value == 16'd144, $sformatf("BODY reads %0d after back-to-back writes", value));

    // a header with no data word is dropped and the next word starts a packet
    repeat (2) @(posedge ring_clk);
    #0.5;
    ring_words.delete();
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 6'd0, 8'h05};
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_send({2'b00, 6'd0, 8'h05}, 16'd72);
    repeat (3) @(posedge ring_clk);
    check(ring_words.size() == 3, $sformatf("%0d words after a lone header", ring_words.size()));
    ring_read(8'h05, value);
    check(value == 16'd72, $sformatf("TAIL reads %0d after a lone header", value));
  endtask

  // APPLY TEST
  task automatic write_geometry(input int lead_in, input int body, input int tail);
    ring_write(8'h03, 16'(lead_in));
    ring_write(8'h04, 16'(body));
    ring_write(8'h05, 16'(tail));
  endtask

  task automatic write_taps(input logic [111:0] taps, input logic [7:0] gain);
    for (int k = 0; k < 7; k++) begin
      ring_write(8'h10 + 8'(k), taps[16*k +: 16]);
    end
    ring_write(8'h02, {8'd0, gain});
  endtask

  task automatic apply_and_wait(input logic run);
    ring_write(8'h01, {14'd0, run, 1'b1});
    wait_control_clear(0, 50);
  endtask

  function automatic logic [111:0] tap_pattern(input int seed);
    logic [111:0] taps;
    for (int k = 0; k < 7; k++) begin
      taps[16*k +: 16] = 16'(seed * 7919 + k * 104729);
    end
    return taps;
  endfunction

  task automatic expect_refused(input int lead_in, input int body, input int tail, input string reason);
    logic [15:0] value;
    logic [15:0] refused_before;
    int taken_before;
    ring_read(8'h06, refused_before);
    taken_before = applies_taken;
    write_geometry(lead_in, body, tail);
    ring_write(8'h01, 16'h0003);
    ring_read(8'h01, value);
    check(value[3] && !value[0], $sformatf("%s: CONTROL reads %h", reason, value));
    ring_read(8'h06, value);
    check(value == refused_before + 16'd1, $sformatf("%s: REFUSED reads %0d", reason, value));
    repeat (20) @(posedge ring_clk);
    check(applies_taken == taken_before, $sformatf("%s: reached the clk side", reason));
    ring_write(8'h01, 16'h0008);
    ring_read(8'h01, value);
    check(!value[3], $sformatf("%s: error not cleared", reason));
  endtask

  task automatic test_apply();
    logic [15:0]  value;
    logic [111:0] first_taps;
    logic [111:0] second_taps;
    logic [111:0] third_taps;

    check(!cfg_run && cfg_set == 1'b0, "clk side running after reset");
    check(cfg_taps0 == psp_pkg::DEFAULT_TAPS && cfg_taps1 == psp_pkg::DEFAULT_TAPS, "taps not at defaults");
    check(cfg_gain0 == 8'h61 && cfg_gain1 == 8'h61, "gains not at defaults");
    check(cfg_lead_in == 10'd64 && cfg_body == 10'd384 && cfg_tail == 10'd64, "sizes not at defaults");

    // first apply with the run bit takes the sizes
    first_taps = tap_pattern(1);
    write_taps(first_taps, 8'h52);
    write_geometry(48, 216, 60);
    apply_and_wait(1'b1);
    check(applies_taken == 1, $sformatf("%0d applies taken", applies_taken));
    check(cfg_set == 1'b1 && cfg_taps1 == first_taps && cfg_gain1 == 8'h52, "first apply not in set 1");
    check(cfg_taps0 == psp_pkg::DEFAULT_TAPS, "set 0 changed by the first apply");
    check(cfg_run && cfg_lead_in == 10'd48 && cfg_body == 10'd216 && cfg_tail == 10'd60, "sizes not taken");
    repeat (4) @(posedge ring_clk);
    ring_read(8'h01, value);
    check(value == 16'h0042, $sformatf("CONTROL reads %h after a run apply", value));

    // later applies change taps and gains only
    second_taps = tap_pattern(2);
    write_taps(second_taps, 8'h34);
    write_geometry(64, 384, 64);
    apply_and_wait(1'b1);
    check(applies_taken == 2, "second apply not taken once");
    check(cfg_set == 1'b0 && cfg_taps0 == second_taps && cfg_gain0 == 8'h34, "second apply not in set 0");
    check(cfg_taps1 == first_taps && cfg_gain1 == 8'h52, "set 1 changed by the second apply");
    check(cfg_lead_in == 10'd48 && cfg_body == 10'd216 && cfg_tail == 10'd60, "sizes changed while running");

    third_taps = tap_pattern(3);
    write_taps(third_taps, 8'h25);
    apply_and_wait(1'b0);
    check(applies_taken == 3 && cfg_set == 1'b1 && cfg_taps1 == third_taps && cfg_gain1 == 8'h25, "apply without run");
    check(cfg_run, "apply without the run bit stopped the detector");
    ring_read(8'h01, value);
    check(value == 16'h0040, $sformatf("CONTROL reads %h after an apply without run", value));

    // writes after the apply do not reach the set in flight
    ring_write(8'h10, 16'h0101);
    ring_write(8'h01, 16'h0001);
    ring_write(8'h10, 16'h0202);
    wait_control_clear(0, 50);
    check(cfg_set == 1'b0 && cfg_taps0[15:0] == 16'h0101, "apply did not hold the set of its write");

    // an apply while one is in progress is ignored
    ring_write(8'h11, 16'h0303);
    ring_send({2'b00, 6'd0, 8'h01}, 16'h0001);
    ring_send({2'b00, 6'd0, 8'h01}, 16'h0001);
    wait_control_clear(0, 50);
    repeat (20) @(posedge ring_clk);
    check(applies_taken == 5, $sformatf("%0d applies taken after an apply over an apply", applies_taken));

    // illegal sizes are refused, also while running
    expect_refused(50, 216, 60, "lead-in not a multiple of 4");
    expect_refused(48, 216, 58, "tail not a multiple of 4");
    expect_refused(48, 216, 52, "tail below 56");
    expect_refused(48, 220, 60, "body not a multiple of 24");
    expect_refused(0, 48, 56, "body below 72");
    expect_refused(64, 408, 64, "window above 512");
    expect_refused(40, 72, 56, "lead-in and tail above body");
    ring_read(8'h06, value);
    check(value == 16'd7, $sformatf("REFUSED reads %0d", value));

    // boundary geometries are legal
    write_geometry(16, 72, 56);
    apply_and_wait(1'b1);
    write_geometry(64, 384, 64);
    apply_and_wait(1'b1);
    write_geometry(0, 456, 56);
    apply_and_wait(1'b1);
    ring_read(8'h01, value);
    check(!value[3] && applies_taken == 8, $sformatf("boundary sizes refused: CONTROL %h, %0d taken", value, applies_taken));

    // a new reset of the clk domain takes the sizes of the next run apply
    rst_n = 1'b0;
    #64;
    rst_n = 1'b1;
    #100;
    check(!cfg_run && cfg_lead_in == 10'd64, "rst_n did not restore the defaults");
    write_geometry(16, 72, 56);
    apply_and_wait(1'b0);
    check(!cfg_run && cfg_body == 10'd384, "apply without run took the sizes");
    apply_and_wait(1'b1);
    check(cfg_run && cfg_lead_in == 10'd16 && cfg_body == 10'd72 && cfg_tail == 10'd56, "sizes after rst_n not taken");
  endtask

  // SNAPSHOT TEST
  task automatic read_counters(output logic [31:0] counters [4]);
    logic [15:0] low;
    logic [15:0] high;
    for (int c = 0; c < 4; c++) begin
      ring_read(8'h20 + 8'(2 * c), low);
      ring_read(8'h21 + 8'(2 * c), high);
      counters[c] = {high, low};
    end
  endtask

  function automatic bit counters_whole(input logic [31:0] counters [4]);
    return counters[1] == counters[0] * 32'd3
           && counters[2] == (counters[0] ^ 32'h5A5A_A5A5)
           && counters[3] == ~counters[0];
  endfunction

  task automatic test_snapshot();
    logic [31:0] first [4];
    logic [31:0] second [4];
    logic [15:0] value;
    logic [15:0] seen_low;
    int reads;

    ring_write(8'h01, 16'h0004);
    wait_control_clear(2, 50);
    read_counters(first);
    check(snapshots_taken == 1, "snapshot not taken once");
    check(first[0] != 0 && counters_whole(first), $sformatf("snapshot %h %h %h %h", first[0], first[1], first[2], first[3]));

    // reads while a snapshot is in progress see the old or the new copy
    ring_write(8'h01, 16'h0004);
    reads = 0;
    ring_read(8'h01, value);
    while (value[2]) begin
      ring_read(8'h20, seen_low);
      check(seen_low == first[0][15:0], "counter changed while the snapshot was in progress");
      ring_read(8'h01, value);
      reads++;
    end
    read_counters(second);
    check(counters_whole(second) && second[0] > first[0], "second snapshot");
    check(snapshots_taken == 2, "second snapshot not taken once");

    // apply and snapshot together
    ring_write(8'h01, 16'h0005);
    ring_read(8'h01, value);
    check(value[0] && value[2], $sformatf("apply and snapshot not in progress together: %h", value));
    wait_control_clear(0, 50);
    wait_control_clear(2, 50);
    check(applies_taken == 1 && snapshots_taken == 3, "apply with snapshot");

    // a snapshot over a snapshot is ignored
    ring_send({2'b00, 6'd0, 8'h01}, 16'h0004);
    ring_send({2'b00, 6'd0, 8'h01}, 16'h0004);
    wait_control_clear(2, 50);
    repeat (20) @(posedge ring_clk);
    check(snapshots_taken == 4, "snapshot over a snapshot taken");
  endtask

  // RING RESET TEST
  // The output of a reset synchronizer, sampled just before each edge after the port
  // changes, must rise for the third edge and fall for the fifth.
  task automatic check_reset_timing(input bit ring_side);
    logic seen [6];
    for (int phase = 0; phase < 2; phase++) begin
      if (ring_side) begin
        @(posedge ring_clk);
        #1.3;
        ring_rst_n = phase[0];
        for (int e = 1; e <= 5; e++) begin
          @(posedge ring_clk);
          seen[e] = ring_rst;
        end
      end else begin
        @(posedge clk);
        #0.3;
        rst_n = phase[0];
        for (int e = 1; e <= 5; e++) begin
          @(posedge clk);
          seen[e] = clk_rst;
        end
      end
      if (phase == 0) begin
        check(!seen[1] && !seen[2] && seen[3] && seen[4] && seen[5],
              $sformatf("reset %0d asserted at the wrong edge: %b%b%b%b%b", ring_side, seen[1], seen[2], seen[3], seen[4], seen[5]));
        #40;
      end else begin
        check(seen[1] && seen[2] && seen[3] && seen[4] && !seen[5],
              $sformatf("reset %0d released at the wrong edge: %b%b%b%b%b", ring_side, seen[1], seen[2], seen[3], seen[4], seen[5]));
      end
    end
  endtask

  task automatic test_ring_reset();
    logic [15:0] value;
    logic [15:0] header_back;
    logic [31:0] counters [4];
    int taken_before;
    int snaps_before;

    // reset timing and the test-mode bypass
    check_reset_timing(1'b1);
    check_reset_timing(1'b0);
    test_mode = 1'b1;
    #1;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    #0.1;
    check(ring_rst && clk_rst, "test_mode does not pass the reset ports through");
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    #0.1;
    check(!ring_rst && !clk_rst, "test_mode does not pass the reset release through");
    test_mode = 1'b0;
    #100;

    apply_and_wait(1'b1);
    for (real offset = 0.0; offset < 120.0; offset += 0.7) begin
      taken_before = applies_taken;
      snaps_before = snapshots_taken;
      ring_write(8'h10, 16'($rtoi(offset * 10.0)));
      ring_send({2'b00, 6'd0, 8'h01}, 16'h0007);
      #(offset);
      ring_rst_n = 1'b0;
      #32.3;
      ring_rst_n = 1'b1;

      // a packet in the first cycle after the reset is handled
      repeat (4) @(posedge ring_clk);
      #0.5;
      ring_in_valid = 1'b1;
      ring_in_data = {2'b01, 6'd0, 8'h20};
      @(posedge ring_clk);
      #0.5;
      check(ring_out_valid && ring_out_data == {2'b10, 6'd0, 8'h20}, $sformatf("offset %0.1f: first packet after ring reset", offset));
      ring_in_data = 16'hFFFF;
      @(posedge ring_clk);
      #0.5;
      check(ring_out_valid && ring_out_data == 16'h0000, $sformatf("offset %0.1f: counters not cleared by ring reset", offset));
      ring_in_valid = 1'b0;
      ring_transfer({2'b00, 6'd0, 8'h01}, 16'h0005, header_back, value);
      ring_read(8'h01, value);
      check((value & 16'h003A) == 16'h0000, $sformatf("offset %0.1f: CONTROL reads %h after ring reset", offset, value));
      ring_read(8'h10, value);
      check(value == psp_pkg::DEFAULT_TAPS[15:0], $sformatf("offset %0.1f: TAP0 not at its default after ring reset", offset));

      // the transfer in flight ends once and the new ones run once each
      wait_control_clear(0, 50);
      wait_control_clear(2, 50);
      repeat (10) @(posedge ring_clk);
      check(applies_taken == taken_before + 2, $sformatf("offset %0.1f: %0d applies taken", offset, applies_taken - taken_before));
      check(snapshots_taken == snaps_before + 2, $sformatf("offset %0.1f: %0d snapshots taken", offset, snapshots_taken - snaps_before));
      check(cfg_run, $sformatf("offset %0.1f: ring reset stopped the clk side", offset));
      read_counters(counters);
      check(counters_whole(counters) && counters[0] != 0, $sformatf("offset %0.1f: snapshot after ring reset", offset));
      ring_read(8'h01, value);
      check(!value[4], $sformatf("offset %0.1f: ring reset alone gave an abort", offset));
    end
  endtask

  // CLK RESET TEST
  bit abort_expected;
  bit watch_abort = 1'b0;

  always @(posedge ring_clk) begin
    if (watch_abort && clk_in_reset
        && ((u_config.u_apply_sender.busy && !u_config.u_apply_sender.pending)
            || (u_config.u_snapshot_sender.busy && !u_config.u_snapshot_sender.pending))) begin
      abort_expected = 1'b1;
    end
  end

  task automatic test_clk_reset();
    logic [15:0] value;
    logic [31:0] earlier [4];
    logic [31:0] later [4];
    int taken_before;
    int snaps_before;
    int aborts_seen;

    ring_write(8'h01, 16'h0004);
    wait_control_clear(2, 50);
    aborts_seen = 0;
    for (real offset = 0.0; offset < 140.0; offset += 0.7) begin
      read_counters(earlier);
      taken_before = applies_taken;
      snaps_before = snapshots_taken;
      abort_expected = 1'b0;
      watch_abort = 1'b1;
      write_taps(tap_pattern($rtoi(offset * 10.0)), 8'h33);
      ring_send({2'b00, 6'd0, 8'h01}, 16'h0007);
      #(offset);
      rst_n = 1'b0;
      #64;
      rst_n = 1'b1;
      wait_control_clear(5, 50);
      wait_control_clear(0, 50);
      wait_control_clear(2, 50);
      watch_abort = 1'b0;
      ring_read(8'h01, value);
      check(value[4] == abort_expected, $sformatf("offset %0.1f: aborted bit %b, expected %b", offset, value[4], abort_expected));
      aborts_seen += value[4];
      check(applies_taken - taken_before <= 1 && snapshots_taken - snaps_before <= 1,
            $sformatf("offset %0.1f: transfer taken twice", offset));
      check(!cfg_run && cfg_taps0 == psp_pkg::DEFAULT_TAPS && cfg_taps1 == psp_pkg::DEFAULT_TAPS && !cfg_set,
            $sformatf("offset %0.1f: clk side not at defaults after rst_n", offset));
      read_counters(later);
      check(counters_whole(later), $sformatf("offset %0.1f: counters mixed", offset));
      if (value[4]) begin
        check(later[0] == earlier[0], $sformatf("offset %0.1f: aborted snapshot changed the counters", offset));
      end
      ring_write(8'h01, 16'h0008);

      // the next transfers run once each
      ring_write(8'h01, 16'h0007);
      wait_control_clear(0, 50);
      wait_control_clear(2, 50);
      ring_read(8'h01, value);
      check(!value[4] && cfg_run, $sformatf("offset %0.1f: apply after rst_n", offset));
      rst_n = 1'b0;
      #64;
      rst_n = 1'b1;
      wait_control_clear(5, 50);
    end
    $display("clk reset sweep: %0d transfers aborted", aborts_seen);
    check(aborts_seen > 20 && aborts_seen < 180, $sformatf("%0d aborts in the sweep", aborts_seen));

    // requests wait while the clk domain is in reset
    taken_before = applies_taken;
    snaps_before = snapshots_taken;
    rst_n = 1'b0;
    #40;
    ring_read(8'h01, value);
    while (!value[5]) begin
      ring_read(8'h01, value);
    end
    ring_write(8'h01, 16'h0007);
    #300;
    ring_read(8'h01, value);
    check(value[0] && value[2] && value[5], $sformatf("CONTROL reads %h with requests waiting", value));
    check(applies_taken == taken_before && snapshots_taken == snaps_before, "transfer during clk reset");
    rst_n = 1'b1;
    wait_control_clear(0, 50);
    wait_control_clear(2, 50);
    ring_read(8'h01, value);
    check(!value[4] && !value[5] && value[6], $sformatf("CONTROL reads %h after waiting requests", value));
    check(applies_taken == taken_before + 1 && snapshots_taken == snaps_before + 1, "waiting requests not taken once");
  endtask

  // TAP TEST
  task automatic test_tap();
    logic [63:0] out;
    logic [3:0]  captured;
    logic [3:0]  unused_codes [12];
    logic        unused;

    tap_step(1'b0, 1'b0, unused);
    check(tdo_en === 1'b0, "tdo_en high in Run-Test/Idle");

    // IDCODE is selected after reset
    tap_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1505_3001, $sformatf("IDCODE after reset %h", out[31:0]));

    // instruction capture and IDCODE
    tap_ir(4'b0010, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
    tap_dr(40, 64'hA5, out);
    check(out[31:0] == 32'h1505_3001 && out[39:32] == 8'hA5, $sformatf("IDCODE scan %h", out));

    // BYPASS and every unused code
    tap_ir(4'b1111, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
    tap_dr(16, 64'hC3A5, out);
    check(out[15:0] == 16'h874A, $sformatf("BYPASS scan %h", out[15:0]));
    unused_codes = '{4'b0000, 4'b0001, 4'b0011, 4'b0100, 4'b0101, 4'b0110,
                     4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (unused_codes[i]) begin
      tap_ir(unused_codes[i], captured);
      tap_dr(9, 64'h1B5, out);
      check(out[8:0] == 9'h16A, $sformatf("code %b scan %h", unused_codes[i], out[8:0]));
    end

    // MBIST registers at rest
    tap_ir(4'b1000, captured);
    tap_dr(3, 64'h0, out);
    check(out[2:0] == 3'b000, $sformatf("MBIST_CTRL capture %b", out[2:0]));
    tap_ir(4'b1001, captured);
    tap_dr(25, 64'h1_000000, out);
    check(out[22:0] == 23'd0 && out[24:23] == 2'b00, $sformatf("MBIST_STATUS scan %h", out[24:0]));
    check(runs_started == 0, "a run started without a start");

    // Test-Logic-Reset by tms selects IDCODE
    tap_ir(4'b1111, captured);
    tap_reset();
    tap_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1505_3001, $sformatf("IDCODE after five tms %h", out[31:0]));

    // IR scan through Pause-IR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    check(tdo_en === 1'b0, "tdo_en high in Pause-IR");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    #1;
    check(u_tap.instruction == 4'b1111, $sformatf("instruction %b after a paused scan", u_tap.instruction));
  endtask

  // TAP RESET TEST
  task automatic test_tap_reset();
    logic [63:0] out;
    logic [3:0]  captured;
    logic        unused;

    // trst_n with tck stopped in Shift-DR
    tap_reset();
    tap_ir(4'b1111, captured);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    #5;
    check(tdo_en === 1'b1, "not in Shift-DR");
    tck_running = 1'b0;
    #30;
    trst_n = 1'b0;
    #0.1;
    check(tdo_en === 1'b0, "tdo_en not low at once");
    #10;
    tms = 1'b1;
    trst_n = 1'b1;
    #100;
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && u_tap.instruction == 4'b0010, "trst_n with tck stopped");
    tck_running = 1'b1;

    // the first edge after release moves by tms
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    #1;
    check(u_tap.state == u_tap.RUN_TEST_IDLE, "first edge after trst_n");
    tap_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1505_3001, $sformatf("IDCODE after trst_n %h", out[31:0]));

    // trst_n with tck stopped high
    tap_ir(4'b1111, captured);
    @(posedge tck);
    tck_running = 1'b0;
    #3;
    trst_n = 1'b0;
    #10;
    trst_n = 1'b1;
    #50;
    tck_running = 1'b1;
    tap_reset();
    tap_dr(32, 64'h0, out);
    check(out[31:0] == 32'h1505_3001, $sformatf("IDCODE after trst_n with tck high %h", out[31:0]));
  endtask

  // MBIST TEST
  task automatic test_mbist();
    logic [22:0] status;
    logic [63:0] out;
    logic [3:0]  captured;

    run_cycles = 5000;
    tap_reset();
    tap_start_run();
    tap_ir(4'b1000, captured);
    tap_dr(1, 64'd0, out);
    check(out[0] == 1'b1, "MBIST_CTRL capture not busy during a run");
    tap_status(status);
    check(status[0] && !status[1], $sformatf("status during a run %h", status));
    tap_start_run();
    #100;
    check(start_requests == 1, $sformatf("%0d start requests for a start while busy", start_requests));
    tap_wait_done(100, status);
    check(status == {6'd45, 8'hA7, 5'd19, 1'b0, 1'b1, 1'b1, 1'b0}, $sformatf("status after a failing run %h", status));
    check(runs_started == 1 && statuses_taken == 1, $sformatf("%0d runs, %0d statuses", runs_started, statuses_taken));

    fault_to_report = 1'b0;
    tap_start_run();
    tap_wait_done(100, status);
    check(status == 23'b0010, $sformatf("status after a passing run %h", status));
    check(runs_started == 2 && statuses_taken == 2, $sformatf("%0d runs, %0d statuses", runs_started, statuses_taken));

    // writing 0 starts nothing
    tap_ir(4'b1000, captured);
    tap_dr(1, 64'd0, out);
    #2000;
    check(runs_started == 2, "a run started by a 0");
  endtask

  // MBIST RESET TEST
  task automatic start_and_finish(input string label);
    logic [22:0] status;
    int runs_before;
    runs_before = runs_started;
    tap_start_run();
    tap_wait_done(100, status);
    check(status[1] && !status[0] && !status[3], $sformatf("%s: run after reset gave %h", label, status));
    check(runs_started == runs_before + 1, $sformatf("%s: %0d runs after reset", label, runs_started - runs_before));
  endtask

  bit run_abort_expected;
  bit watch_run = 1'b0;

  always @(posedge tck) begin
    if (watch_run && trst_n && u_tap.run_aborted && !u_tap.status_take) begin
      run_abort_expected = 1'b1;
    end
  end

  task automatic test_mbist_reset();
    logic [22:0] status;
    int runs_before;
    int statuses_before;
    int aborts;

    run_cycles = 40;
    tap_reset();

    // trst_n alone across the start, the run and the status transfer
    for (real offset = 0.0; offset < 400.0; offset += 1.3) begin
      runs_before = runs_started;
      statuses_before = statuses_taken;
      tap_start_run();
      #(offset);
      trst_n = 1'b0;
      #10;
      trst_n = 1'b1;
      #1000;
      check(runs_started - runs_before <= 1, $sformatf("trst offset %0.1f: %0d runs", offset, runs_started - runs_before));
      check(statuses_taken - statuses_before <= runs_started - runs_before,
            $sformatf("trst offset %0.1f: %0d statuses for %0d runs", offset, statuses_taken - statuses_before, runs_started - runs_before));
      tap_reset();
      start_and_finish($sformatf("trst offset %0.1f", offset));
    end

    // rst_n alone across the same
    aborts = 0;
    for (real offset = 0.0; offset < 400.0; offset += 1.3) begin
      runs_before = runs_started;
      statuses_before = statuses_taken;
      run_abort_expected = 1'b0;
      watch_run = 1'b1;
      tap_start_run();
      #(offset);
      rst_n = 1'b0;
      #64;
      rst_n = 1'b1;
      #1000;
      watch_run = 1'b0;
      tap_status(status);
      check(!status[0], $sformatf("rst offset %0.1f: still busy", offset));
      check(status[3] == run_abort_expected, $sformatf("rst offset %0.1f: status %h", offset, status));
      check(runs_started - runs_before <= 1, $sformatf("rst offset %0.1f: %0d runs", offset, runs_started - runs_before));
      check(statuses_taken - statuses_before <= runs_started - runs_before,
            $sformatf("rst offset %0.1f: %0d statuses for %0d runs", offset, statuses_taken - statuses_before, runs_started - runs_before));
      aborts += status[3];
      start_and_finish($sformatf("rst offset %0.1f", offset));
    end
    $display("clk reset sweep: %0d runs aborted", aborts);
    check(aborts > 30, $sformatf("only %0d aborted runs in the sweep", aborts));

    // after trst_n in a run, a new start is answered by that run and starts nothing
    run_cycles = 3000;
    runs_before = runs_started;
    statuses_before = statuses_taken;
    tap_start_run();
    #500;
    trst_n = 1'b0;
    #10;
    trst_n = 1'b1;
    tap_reset();
    tap_status(status);
    check(status == 23'd0, $sformatf("status after trst_n in a run %h", status));
    tap_start_run();
    tap_wait_done(100, status);
    check(status[1] && !status[0] && !status[3], $sformatf("start after trst_n in a run: status %h", status));
    check(runs_started == runs_before + 1 && statuses_taken == statuses_before + 1,
          $sformatf("start after trst_n in a run: %0d runs, %0d statuses", runs_started - runs_before, statuses_taken - statuses_before));
    run_cycles = 40;
    start_and_finish("after trst_n in a run");

    // a start while the clk domain is in reset waits
    runs_before = runs_started;
    rst_n = 1'b0;
    #100;
    tap_start_run();
    #500;
    tap_status(status);
    check(status[0] && runs_started == runs_before, $sformatf("start during clk reset: status %h", status));
    rst_n = 1'b1;
    tap_wait_done(100, status);
    check(status[1] && !status[3] && runs_started == runs_before + 1, $sformatf("waiting start: status %h", status));
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ring";
    end
    reset_all();
    check(!$isunknown({ring_out_valid, ring_out_data, apply_busy, snapshot_busy, clk_in_reset, clk_running,
                       snapshot_windows, snapshot_symbols, snapshot_idle, snapshot_stall}), "ring outputs unknown after reset");
    check(!$isunknown({cfg_taps0, cfg_taps1, cfg_gain0, cfg_gain1, cfg_set, cfg_lead_in, cfg_body, cfg_tail, cfg_run,
                       snapshot_take}), "clk outputs unknown after reset");
    check(!$isunknown({tdo, tdo_en, start_request, status_acknowledge, start_acknowledge, status_request, mbist_start}),
          "TAP and MBIST crossing outputs unknown after reset");
    case (test_name)
      "ring": test_ring();
      "apply": test_apply();
      "snapshot": test_snapshot();
      "ring_reset": test_ring_reset();
      "clk_reset": test_clk_reset();
      "tap": test_tap();
      "tap_reset": test_tap_reset();
      "mbist": test_mbist();
      "mbist_reset": test_mbist_reset();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
