`timescale 1ns/1ps

module reset_state_tb;

  localparam real CLK_HALF = 0.4255;     // 1.175 GHz
  localparam real RING_HALF = 4.0;       // 125 MHz
  localparam real TCK_HALF = 10.0;       // 50 MHz
  localparam real X_START = 5.0;
  localparam real RESET_LOW = 200.0;     // over every minimum low time, and three tck cycles for rst_n
  localparam int TAKE_EFFECT = 3;
  localparam int RELEASE_EDGES = 5;
  localparam int CHECKED_CYCLES = 64;
  localparam int SHOWN_FAILURES = 4;

  // PORTS
  logic         clk;
  logic         ring_clk;
  logic         tck;
  logic         rst_n;
  logic         ring_rst_n;
  logic         trst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [63:0]  smp_data;
  logic [255:0] pt_in;
  logic [255:0] pt_out;
  logic         dec_valid;
  logic         dec_ready;
  logic [35:0]  dec_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  psp_detector dut (.*);

  int failures = 0;
  int checks = 0;
  bit clk_released = 1'b0;
  bit decision_released = 1'b0;
  bit ring_released = 1'b0;
  bit tap_released = 1'b0;
  bit finished = 1'b0;

  // CLOCKS
  // Every input, clocks included, stays x for the first few nanoseconds, so that the design starts from x
  // at its ports as well as in its registers.
  initial begin
    clk = 1'bx;
    #X_START;
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    ring_clk = 1'bx;
    #X_START;
    ring_clk = 1'b0;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'bx;
    #X_START;
    tck = 1'b0;
    forever #TCK_HALF tck = ~tck;
  end

  // RESETS
  // The three resets rise apart from each other and off every clock edge, as asynchronous ports do.
  initial begin
    {rst_n, ring_rst_n, trst_n, test_mode, scan_en, tms, tdi} = 'x;
    {smp_valid, dec_ready, ring_in_valid} = 'x;
    smp_data = 'x;
    pt_in = 'x;
    ring_in_data = 'x;
    scan_in = 'x;
    #X_START;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    dec_ready = 1'b1;
    pt_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_in = '0;

    #(RESET_LOW + 0.13);
    rst_n = 1'b1;
    #3.71;
    ring_rst_n = 1'b1;
    #4.19;
    trst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // Each output is sampled at the falling edge of its clock, in reset from the edge at which the reset takes
  // effect and after the release for a number of cycles. It must be low throughout, since nothing is offered
  // and tms stays high.
  task automatic watch(string name, ref logic value, ref logic clock, ref logic reset, input int effect_edges,
                       ref bit released);
    int edges;
    int wrong;
    edges = 0;
    wrong = 0;
    @(negedge reset);
    while (reset !== 1'b1) begin
      @(posedge clock or posedge reset);
      if (reset === 1'b1) break;
      edges++;
      if (edges >= effect_edges) begin
        @(negedge clock);
        checks++;
        if (value !== 1'b0) begin
          wrong++;
          if (wrong <= SHOWN_FAILURES) $display("FAIL four-state: %s is %b in reset at %0.3f ns", name, value, $realtime);
        end
      end
    end
    repeat (RELEASE_EDGES) @(posedge clock);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clock);
      checks++;
      if (value !== 1'b0) begin
        wrong++;
        if (wrong <= SHOWN_FAILURES) begin
          $display("FAIL four-state: %s is %b %0d cycles after the reset ended, at %0.3f ns", name, value, cycle,
                   $realtime);
        end
      end
    end
    failures += wrong;
    $display("OUTPUT %s %b after reset, %0d wrong samples", name, value, wrong);
    released = 1'b1;
  endtask

  initial watch("smp_ready", smp_ready, clk, rst_n, TAKE_EFFECT, clk_released);
  initial watch("dec_valid", dec_valid, clk, rst_n, TAKE_EFFECT, decision_released);
  initial watch("ring_out_valid", ring_out_valid, ring_clk, ring_rst_n, TAKE_EFFECT, ring_released);
  // tdo_en goes low at once when trst_n falls, so it is checked from the first tck edge.
  initial watch("tdo_en", tdo_en, tck, trst_n, 1, tap_released);

  // DATA OUTPUTS
  // Shown for the record only: data outputs may hold x until the first transfer writes them.
  task automatic count_unknown(string name, input logic [255:0] value, input int width);
    int unknown;
    unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) unknown++;
    end
    $display("DATA %s %0d of %0d bits unknown after reset", name, unknown, width);
  endtask

  // END
  initial begin
    #(X_START + RESET_LOW + 50.0);
    wait (clk_released && decision_released && ring_released && tap_released);
    #1.0;
    count_unknown("dec_data", 256'(dec_data), 36);
    count_unknown("ring_out_data", 256'(ring_out_data), 16);
    count_unknown("pt_out", pt_out, 256);
    count_unknown("tdo", 256'(tdo), 1);
    count_unknown("scan_out", 256'(scan_out), 16);
    if (failures == 0 && checks > 0) begin
      $display("PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in reset and after it, %0d samples",
               checks);
    end else begin
      $display("FAIL four-state: %0d of %0d samples of the control outputs were wrong", failures, checks);
    end
    finished = 1'b1;
    $finish;
  end

  // A run that ends without this line has not reached its verdict.
  final begin
    if (!finished) $display("FAIL four-state: the run ended before its checks at %0.3f ns", $realtime);
  end

endmodule
