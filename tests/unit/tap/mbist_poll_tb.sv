`timescale 1ns/1ps

module mbist_poll_tb;

  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam int RUN_TCK = 110;          // 2,568 clk cycles at 1.175 GHz, in 20 ns tck cycles
  localparam int LIMIT_TCK = 130;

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
  logic         dec_ready = 1'b1;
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

  psp_detector dut (.*);

  always #0.4255 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  int tck_count = 0;
  always @(posedge tck) tck_count++;

  // TAP ACCESS
  task automatic step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    data_out = tdo;
    tms = mode;
    tdi = data_in;
    @(posedge tck);
  endtask

  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, bit_out);
    if (instruction) step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  // RUN
  // The run is started by the documented sequence, and MBIST_STATUS is then polled back to back. The bench
  // reports when the TAP first holds done and what the first poll that captured it read.
  initial begin
    logic [31:0] value;
    logic bit_out;
    int update_dr;
    int done_tck;
    int polls;
    #100.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #200.0;
    for (int i = 0; i < 5; i++) step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    scan(1'b1, 4, 32'(MBIST_CTRL), value);
    if (value[3:0] !== 4'b0001) $display("BENCH FAIL: the instruction register captured %b", value[3:0]);
    scan(1'b0, 1, 32'd1, value);
    update_dr = tck_count - 1;
    scan(1'b1, 4, 32'(MBIST_STATUS), value);

    done_tck = -1;
    polls = 0;
    fork
      begin
        while (dut.u_tap.mbist_done !== 1'b1 && tck_count - update_dr < 4 * LIMIT_TCK) @(posedge tck);
        if (dut.u_tap.mbist_done === 1'b1) done_tck = tck_count - update_dr;
      end
      begin
        value = '0;
        while (!(value[1] === 1'b1 && value[0] === 1'b0) && polls < 10) begin
          scan(1'b0, 23, 32'd0, value);
          polls++;
        end
      end
    join

    $display("MBIST_STATUS done %0d tck cycles after Update-DR (run alone %0d), read %h after %0d polls",
             done_tck, RUN_TCK, value[22:0], polls);
    if (done_tck < RUN_TCK || done_tck > LIMIT_TCK) begin
      $display("BENCH FAIL: done after %0d tck cycles, expected %0d to %0d", done_tck, RUN_TCK, LIMIT_TCK);
    end else if (value[22:0] !== 23'h000002) begin
      $display("BENCH FAIL: MBIST_STATUS %h, expected a pass (done only)", value[22:0]);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
