// Stream bench of the whole detector: samples in with gaps, decisions out with stalls, against the model.
module stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 16384;
  localparam int NUM_SURVIVORS = 8;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [63:0]  smp_data = '0;
  logic [255:0] pt_in = '0;
  logic [255:0] pt_out;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [35:0]  dec_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  psp_detector #(
    .NUM_SURVIVORS(NUM_SURVIVORS)
  ) dut (
    .*
  );

  always #0.5 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  // RUN SETTINGS
  int unsigned seed = 1;
  int          source_percent = 100;   // chance of a beat offered in a cycle
  int          sink_percent = 100;     // chance of dec_ready in a cycle
  string       case_folder = "build/top/case_default";
  int          errors = 0;

  // bit 64 (36) stays set in entries that the file does not fill
  logic [64:0] input_beats [MAX_BEATS];
  logic [36:0] expected_beats [MAX_BEATS];
  logic [15:0] sizes [3];
  int          input_count;
  int          expected_count;

  // FILES
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("source=%d", source_percent));
    void'($value$plusargs("sink=%d", sink_percent));
    void'($value$plusargs("case=%s", case_folder));
    for (int i = 0; i < MAX_BEATS; i++) begin
      input_beats[i] = {1'b1, 64'd0};
      expected_beats[i] = {1'b1, 36'd0};
    end
    $readmemh({case_folder, "/input.hex"}, input_beats);
    $readmemh({case_folder, "/expected.hex"}, expected_beats);
    $readmemh({case_folder, "/sizes.hex"}, sizes);
    input_count = 0;
    while (input_count < MAX_BEATS && !input_beats[input_count][64]) begin
      input_count++;
    end
    expected_count = 0;
    while (expected_count < MAX_BEATS && !expected_beats[expected_count][36]) begin
      expected_count++;
    end
    $display("case %s: %0d beats in, %0d decision beats expected, L %0d B %0d T %0d",
             case_folder, input_count, expected_count, sizes[0], sizes[1], sizes[2]);
  end

  // RING
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {2'b00, 6'd0, address};
    @(posedge ring_clk);
    ring_in_data <= value;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  // SOURCE
  int taken_beats = 0;
  int unsigned source_random;
  int unsigned sink_random;

  function automatic int unsigned next_random(input int unsigned value);
    int unsigned x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      taken_beats++;
    end
    source_random = next_random(source_random);
    if (taken_beats < input_count && (source_random % 100) < source_percent) begin
      smp_valid <= 1'b1;
      smp_data <= input_beats[taken_beats][63:0];
    end else begin
      smp_valid <= 1'b0;
      smp_data <= 'x;
    end
  end

  // SINK
  int received = 0;

  always @(posedge clk) begin
    sink_random = next_random(sink_random);
    dec_ready <= (sink_random % 100) < sink_percent;
    if (dec_valid && dec_ready) begin
      if (received < expected_count && dec_data !== expected_beats[received][35:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR beat %0d (window %0d row %0d): got %h expected %h", received,
                   received / (sizes[1] / 4), received % (sizes[1] / 4), dec_data, expected_beats[received][35:0]);
        end
      end
      received++;
    end
  end

  // held until taken
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [35:0] last_data;

  always @(posedge clk) begin
    if (last_valid && !last_ready && (!dec_valid || dec_data !== last_data)) begin
      errors++;
      $display("ERROR dec_valid or dec_data changed before the beat was taken");
    end
    last_valid <= dec_valid;
    last_ready <= dec_ready;
    last_data <= dec_data;
  end

  // PASS-THROUGH
  logic [255:0] pt_history [2];

  always @(posedge clk) begin
    pt_in <= {8{$urandom}};
    pt_history[0] <= pt_in;
    pt_history[1] <= pt_history[0];
  end

  int pt_cycles = 0;

  always @(posedge clk) begin
    pt_cycles++;
    if (pt_cycles > 4 && pt_out !== pt_history[1]) begin
      errors++;
      $display("ERROR pt_out %h, expected %h", pt_out, pt_history[1]);
    end
  end

  // MAIN
  int cycles = 0;
  int first_ready = -1;

  always @(posedge clk) begin
    cycles++;
    if (first_ready < 0 && smp_ready) begin
      first_ready = cycles;
    end
  end

  initial begin
    source_random = seed * 32'h9E37_79B9 + 1;
    sink_random = seed * 32'h85EB_CA6B + 7;
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #100;
    if (smp_ready !== 1'b0) begin
      errors++;
      $display("ERROR smp_ready high before the run bit");
    end
    ring_write(8'h03, sizes[0]);
    ring_write(8'h04, sizes[1]);
    ring_write(8'h05, sizes[2]);
    ring_write(8'h01, 16'h0003);
    fork
      begin
        wait (received >= expected_count);
        repeat (20) @(posedge clk);
      end
      begin
        #(2000000);
        errors++;
        $display("ERROR watchdog: %0d of %0d decision beats after %0d cycles, %0d of %0d beats taken",
                 received, expected_count, cycles, taken_beats, input_count);
      end
    join_any
    $display("%0d beats taken, %0d decision beats checked in %0d cycles from the first smp_ready",
             taken_beats, received, cycles - first_ready);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
