// Unit bench of the survivor loop against vectors from the loop model.
module survivor_loop_tb #(
  parameter int NUM_SURVIVORS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS);
  localparam int F = P + 9;
  localparam int DEPTH = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic issue_valid;
  logic issue_first;
  logic [3:0] issue_slot;
  logic [8:0] issue_step;
  logic [7:0] issue_pm_row;
  logic [15:0] issue_sample;
  logic [15:0] issue_start_ph;
  logic [15:0] issue_start_f;
  logic issue_set;
  logic issue_arm;
  logic issue_readout;
  logic issue_ptr_set;
  logic [8:0] issue_tb_step;
  logic [7:0] issue_tb_row;
  logic issue_handover;
  logic [111:0] cfg_taps0;
  logic [111:0] cfg_taps1;
  logic [7:0] cfg_gain0;
  logic [7:0] cfg_gain1;

  logic pm_write_valid;
  logic [3:0] pm_write_slot;
  logic [7:0] pm_write_row;
  logic [NUM_SURVIVORS*F-1:0] pm_write_data;
  logic tb_request_valid;
  logic [3:0] tb_request_slot;
  logic [8:0] tb_request_step;
  logic [7:0] tb_request_row;
  logic [P-1:0] tb_request_survivor;
  logic handover_valid;
  logic [3:0] handover_slot;
  logic [15:0] handover_ph;
  logic [15:0] handover_f;

  survivor_loop #(
    .NUM_SURVIVORS(NUM_SURVIVORS)
  ) dut (
    .*
  );

  // VECTORS
  logic [127:0] stim [DEPTH];
  logic [159:0] expect_pm [DEPTH];
  logic [31:0] expect_tb [DEPTH];
  logic [39:0] expect_ho [DEPTH];
  logic [111:0] config_words [6];

  int cycles;
  int errors;
  int checked_pm;
  int checked_tb;
  int checked_ho;
  string vectors;

  always #0.5 clk = ~clk;

  task automatic drive(input logic [127:0] word);
    rst = word[93];
    issue_valid = word[0];
    issue_first = word[1];
    issue_slot = word[5:2];
    issue_step = word[14:6];
    issue_pm_row = word[22:15];
    issue_sample = word[38:23];
    issue_start_ph = word[54:39];
    issue_start_f = word[70:55];
    issue_set = word[71];
    issue_arm = word[72];
    issue_readout = word[73];
    issue_ptr_set = word[74];
    issue_tb_step = word[83:75];
    issue_tb_row = word[91:84];
    issue_handover = word[92];
  endtask

  task automatic check(input int cycle);
    logic [159:0] pm;
    logic [31:0] tb;
    logic [39:0] ho;
    pm = expect_pm[cycle];
    tb = expect_tb[cycle];
    ho = expect_ho[cycle];
    if (pm_write_valid !== pm[0]) begin
      errors++;
      $display("cycle %0d: pm_write_valid %b, expected %b", cycle, pm_write_valid, pm[0]);
    end else if (pm[0]) begin
      checked_pm++;
      if (pm_write_slot !== pm[4:1] || pm_write_row !== pm[12:5] || pm_write_data !== pm[13 +: NUM_SURVIVORS*F]) begin
        errors++;
        $display("cycle %0d: pm write %h %h %h, expected %h %h %h", cycle, pm_write_slot, pm_write_row,
                 pm_write_data, pm[4:1], pm[12:5], pm[13 +: NUM_SURVIVORS*F]);
      end
    end
    if (tb_request_valid !== tb[0]) begin
      errors++;
      $display("cycle %0d: tb_request_valid %b, expected %b", cycle, tb_request_valid, tb[0]);
    end else if (tb[0]) begin
      checked_tb++;
      if (tb_request_slot !== tb[4:1] || tb_request_step !== tb[13:5] || tb_request_row !== tb[21:14]
          || tb_request_survivor !== tb[22 +: P]) begin
        errors++;
        $display("cycle %0d: tb request %h %h %h %h, expected %h %h %h %h", cycle, tb_request_slot,
                 tb_request_step, tb_request_row, tb_request_survivor, tb[4:1], tb[13:5], tb[21:14], tb[22 +: P]);
      end
    end
    if (handover_valid !== ho[0]) begin
      errors++;
      $display("cycle %0d: handover_valid %b, expected %b", cycle, handover_valid, ho[0]);
    end else if (ho[0]) begin
      checked_ho++;
      if (handover_slot !== ho[4:1] || handover_ph !== ho[20:5] || handover_f !== ho[36:21]) begin
        errors++;
        $display("cycle %0d: handover %h %h %h, expected %h %h %h", cycle, handover_slot, handover_ph,
                 handover_f, ho[4:1], ho[20:5], ho[36:21]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/loop/vectors";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 6000;
    end
    $readmemh({vectors, "/stim.hex"}, stim);
    $readmemh({vectors, "/expect_pm.hex"}, expect_pm);
    $readmemh({vectors, "/expect_tb.hex"}, expect_tb);
    $readmemh({vectors, "/expect_ho.hex"}, expect_ho);
    $readmemh({vectors, "/config.hex"}, config_words);
    cfg_taps0 = config_words[0];
    cfg_taps1 = config_words[1];
    cfg_gain0 = config_words[2][7:0];
    cfg_gain1 = config_words[2][15:8];
    errors = 0;
    checked_pm = 0;
    checked_tb = 0;
    checked_ho = 0;

    drive(128'h0);
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    drive(stim[0]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      @(posedge clk);
      #0.1;
      if (cycle + 1 < cycles) begin
        drive(stim[cycle + 1]);
      end
      if (cycle + 1 == int'(config_words[5])) begin
        cfg_taps1 = config_words[3];
        cfg_gain1 = config_words[4][7:0];
      end
    end

    $display("checked %0d path-memory writes, %0d traceback requests, %0d hand-overs", checked_pm, checked_tb,
             checked_ho);
    if (errors == 0 && checked_pm > 0 && checked_tb > 0 && checked_ho > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("survivor loop mismatch");
    end
    $finish;
  end

endmodule
