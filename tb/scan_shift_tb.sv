`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 2.5;
  localparam int MAX_CYCLES = 32768;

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

  // Written with the pattern from the scan description: reads every chain element's stored value.
  scan_probes probes ();

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;

  // SHIFT
  // The bench sets scan_in[k] and reads scan_out while both clocks are low, then gives rising edge k, so
  // scan_out before edge k shows what entered a chain of length L before edge k - L. The probes read the
  // chains' state before the edges that follow each load.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL: +pattern=FILE and +cycles=N (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    pt_in = '0;
    dec_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 1.0);
      $display("OUT %0d %b", cycle, scan_out);
      probes.sample(cycle);
      #1.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // CLOCK BY CLOCK
    // One pulse of clk alone and one of ring_clk alone, with scan_in low, each followed by a state read.
    scan_in = '0;
    #HALF_PERIOD;
    probes.sample(cycles);
    clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    #HALF_PERIOD;
    probes.show("clk");
    ring_clk = 1'b1;
    #HALF_PERIOD;
    ring_clk = 1'b0;
    #HALF_PERIOD;
    probes.show("ring_clk");
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
