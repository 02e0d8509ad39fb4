`timescale 1ns/1ps

module reset_state_tb;

  localparam real CLK_HALF = 0.4255;     // 1.175 GHz
  localparam real RING_HALF = 4.0;       // 125 MHz
  localparam real TCK_HALF = 10.0;       // 50 MHz
  localparam real X_START = 5.0;
  localparam real JOINT_LOW = 200.0;     // over every minimum low time, and three tck cycles for rst_n
  localparam real RST_LOW = 100.0;       // at least 64 ns
  localparam real RING_RST_LOW = 50.0;   // at least 32 ns
  localparam real TRST_LOW = 30.0;       // at least 10 ns
  localparam real SETTLE = 300.0;        // five tck edges and more after each release
  localparam int TAKE_EFFECT = 3;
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
  // The three resets fall together from x and rise apart, off every clock edge, as asynchronous ports do.
  // Then each is applied alone while the other domains run.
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

    #(JOINT_LOW + 0.13);
    rst_n = 1'b1;
    #3.71;
    ring_rst_n = 1'b1;
    #4.19;
    trst_n = 1'b1;

    #(SETTLE + 0.37);
    rst_n = 1'b0;
    #RST_LOW;
    rst_n = 1'b1;

    #(SETTLE + 0.29);
    ring_rst_n = 1'b0;
    #RING_RST_LOW;
    ring_rst_n = 1'b1;

    #(SETTLE + 0.53);
    trst_n = 1'b0;
    #TRST_LOW;
    trst_n = 1'b1;

    #SETTLE;
    finish_run();
  end

  // CONTROL OUTPUTS
  // Nothing is offered and tms stays high, so each output must be low in every sample from the edge at which
  // its reset first takes effect to the end of the run, in reset and out of it. Samples are taken at the
  // falling edges of the output's clock.
  task automatic monitor(string name, ref logic value, ref logic clock, ref logic reset, input int effect_edges,
                         ref int in_reset, ref int out_of_reset, ref int wrong);
    int edges_low;
    bit armed;
    edges_low = 0;
    armed = 1'b0;
    forever begin
      @(posedge clock);
      edges_low = reset === 1'b0 ? edges_low + 1 : 0;
      if (edges_low >= effect_edges) armed = 1'b1;
      @(negedge clock);
      if (!armed) continue;
      checks++;
      if (reset === 1'b0) begin
        in_reset++;
      end else begin
        out_of_reset++;
      end
      if (value !== 1'b0) begin
        wrong++;
        failures++;
        if (wrong <= SHOWN_FAILURES) begin
          $display("FAIL four-state: %s is %b at %0.3f ns, %s", name, value, $realtime,
                   reset === 1'b0 ? "in reset" : "out of reset");
        end
      end
    end
  endtask

  int ready_in_reset, ready_out, ready_wrong;
  int valid_in_reset, valid_out, valid_wrong;
  int ring_in_reset, ring_out, ring_wrong;
  int tap_in_reset, tap_out, tap_wrong;

  initial monitor("smp_ready", smp_ready, clk, rst_n, TAKE_EFFECT, ready_in_reset, ready_out, ready_wrong);
  initial monitor("dec_valid", dec_valid, clk, rst_n, TAKE_EFFECT, valid_in_reset, valid_out, valid_wrong);
  initial monitor("ring_out_valid", ring_out_valid, ring_clk, ring_rst_n, TAKE_EFFECT, ring_in_reset, ring_out,
                  ring_wrong);
  // tdo_en goes low at once when trst_n falls, so it is checked from the first tck edge.
  initial monitor("tdo_en", tdo_en, tck, trst_n, 1, tap_in_reset, tap_out, tap_wrong);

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
  task automatic show(string name, int in_reset, int out_of_reset, int wrong);
    $display("OUTPUT %s %0d samples in reset, %0d out of reset, %0d wrong", name, in_reset, out_of_reset, wrong);
    if (in_reset == 0 || out_of_reset == 0) begin
      failures++;
      $display("FAIL four-state: %s was not sampled both in reset and out of it", name);
    end
  endtask

  task automatic finish_run();
    show("smp_ready", ready_in_reset, ready_out, ready_wrong);
    show("dec_valid", valid_in_reset, valid_out, valid_wrong);
    show("ring_out_valid", ring_in_reset, ring_out, ring_wrong);
    show("tdo_en", tap_in_reset, tap_out, tap_wrong);
    count_unknown("dec_data", 256'(dec_data), 36);
    count_unknown("ring_out_data", 256'(ring_out_data), 16);
    count_unknown("pt_out", pt_out, 256);
    count_unknown("tdo", 256'(tdo), 1);
    count_unknown("scan_out", 256'(scan_out), 16);
    if (failures == 0) begin
      $display("PASS four-state: smp_ready, dec_valid, ring_out_valid and tdo_en low in %0d samples %s", checks,
               "through the joint reset from x and each reset alone");
    end else begin
      $display("FAIL four-state: %0d wrong samples of the control outputs", failures);
    end
    finished = 1'b1;
    $finish;
  endtask

  // A run that ends without this line has not reached its verdict.
  final begin
    if (!finished) $display("FAIL four-state: the run ended before its checks at %0.3f ns", $realtime);
  end

endmodule
