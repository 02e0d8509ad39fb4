// Unit bench of the memory BIST: controller, twelve input buffers and the path memory.
module mbist_tb;

  localparam int M = 8;
  localparam int PM_MACROS = psp_pkg::path_macros(M);
  localparam int MACROS = psp_pkg::NUM_SLOTS + 4 * PM_MACROS;
  localparam int P = psp_pkg::parent_bits(M);
  localparam int ROW_BITS = M * (P + 9);

  // CLOCKS AND CONTROL
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                start = 1'b0;
  logic                bist_clk;
  logic                busy;
  logic                done;
  logic                result_fail;
  logic [4:0]          result_macro;
  logic [7:0]          result_addr;
  logic [5:0]          result_bit;
  logic                bist_active;
  logic                bist_valid;
  logic                bist_write;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic [MACROS-1:0]   bist_fail;
  logic [MACROS*6-1:0] bist_fail_bit;

  always #1 clk = ~clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (1'b0),
    .gated_clk   (bist_clk)
  );

  mbist_controller #(.NUM_SURVIVORS(M)) u_controller (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .rst           (rst),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .result_fail   (result_fail),
    .result_macro  (result_macro),
    .result_addr   (result_addr),
    .result_bit    (result_bit),
    .bist_active   (bist_active),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail),
    .bist_fail_bit (bist_fail_bit)
  );

  // INPUT BUFFERS
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_mask = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] rd_data [psp_pkg::NUM_SLOTS];

  for (genvar s = 0; s < psp_pkg::NUM_SLOTS; s++) begin : g_slot
    sample_ram u_ram (
      .clk           (clk),
      .bist_clk      (bist_clk),
      .rd_en         (rd_en),
      .rd_addr       (rd_addr),
      .rd_data       (rd_data[s]),
      .wr_en         (wr_en),
      .wr_addr       (wr_addr),
      .wr_mask       (wr_mask),
      .wr_data       (wr_data),
      .bist_active   (bist_active),
      .bist_valid    (bist_valid),
      .bist_write    (bist_write),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_fail     (bist_fail[s]),
      .bist_fail_bit (bist_fail_bit[6 * s +: 6])
    );
  end

  // PATH MEMORY, HELD IN RESET WHILE THE RUN LASTS
  logic [3:0]  dw_valid;
  logic [3:0]  dw_early_valid;
  logic [3:0]  tb_done_valid;
  logic [11:0] tb_busy;

  path_memory #(.NUM_SURVIVORS(M)) u_path_memory (
    .clk                 (clk),
    .bist_clk            (bist_clk),
    .rst                 (rst | busy),
    .pm_write_valid      (1'b0),
    .pm_write_slot       (4'd0),
    .pm_write_row        (8'd0),
    .pm_write_data       ({ROW_BITS{1'b0}}),
    .tb_request_valid    (1'b0),
    .tb_request_slot     (4'd0),
    .tb_request_step     (9'd0),
    .tb_request_row      (8'd0),
    .tb_request_survivor ({P{1'b0}}),
    .dw_valid            (dw_valid),
    .dw_slot             (),
    .dw_step             (),
    .dw_data             (),
    .dw_early_valid      (dw_early_valid),
    .dw_early_slot       (),
    .tb_done_valid       (tb_done_valid),
    .tb_done_slot        (),
    .tb_done_step        (),
    .tb_busy             (tb_busy),
    .bist_active         (bist_active),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (bist_fail[MACROS-1:psp_pkg::NUM_SLOTS]),
    .bist_fail_bit       (bist_fail_bit[MACROS*6-1:psp_pkg::NUM_SLOTS*6])
  );

  // STUCK CELLS
  // Up to two cells, from +stuck_macro, +stuck_addr, +stuck_bit, +stuck_value and the same
  // names ending in 2. Each is forced back into the macro model's array in every cycle.
  int    stuck_macro [2] = '{-1, -1};
  int    stuck_addr [2] = '{0, 0};
  int    stuck_bit [2] = '{0, 0};
  int    stuck_value [2] = '{0, 0};
  int    expect_fail = 0;
  int    expect_macro = 0;
  int    expect_addr = 0;
  int    expect_bit = 0;
  int    cycle = 0;
  int    errors = 0;
  int    fail_command = -1;
  int    fail_seen = -1;
  int    run_cycle = 0;

  for (genvar s = 0; s < psp_pkg::NUM_SLOTS; s++) begin : g_stuck_buffer
    always @(negedge clk) begin
      for (int f = 0; f < 2; f++) begin
        if (stuck_macro[f] == s) begin
          g_slot[s].u_ram.u_macro.memory[stuck_addr[f]][stuck_bit[f]] = stuck_value[f][0];
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_stuck_bank
    for (genvar i = 0; i < PM_MACROS; i++) begin : g_stuck_macro
      always @(negedge clk) begin
        for (int f = 0; f < 2; f++) begin
          if (stuck_macro[f] == psp_pkg::NUM_SLOTS + PM_MACROS * b + i) begin
            u_path_memory.g_bank[b].g_macro[i].u_ram.u_macro.memory[stuck_addr[f]][stuck_bit[f]] = stuck_value[f][0];
          end
        end
      end
    end
  end

  task automatic fail(string text);
    errors++;
    $display("mbist_tb cycle %0d: %s", cycle, text);
  endtask

  // The first failing read of March C-, then the lowest macro, then the lowest bit.
  task automatic first_failure();
    int element_value [6];
    element_value = '{0, 0, 1, 0, 1, 0};
    for (int e = 1; e < 6; e++) begin
      for (int i = 0; i < 256; i++) begin
        int a;
        a = (e == 3 || e == 4) ? 255 - i : i;
        for (int k = 0; k < MACROS; k++) begin
          int lowest;
          lowest = -1;
          if (k < psp_pkg::NUM_SLOTS && a >= 128) begin
            continue;
          end
          for (int f = 0; f < 2; f++) begin
            if (stuck_macro[f] == k && stuck_addr[f] == a && stuck_value[f] != element_value[e]) begin
              if (lowest < 0 || stuck_bit[f] < lowest) begin
                lowest = stuck_bit[f];
              end
            end
          end
          if (lowest >= 0) begin
            expect_fail = 1;
            expect_macro = k;
            expect_addr = a;
            expect_bit = lowest;
            return;
          end
        end
      end
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
  endtask

  // CHANNEL LATENCY
  // The first read that meets the first failing cell must fail at its channel exactly four
  // cycles later, and no other channel may fail.
  always @(negedge clk) begin
    logic [MACROS-1:0] faulty;
    faulty = '0;
    for (int f = 0; f < 2; f++) begin
      if (stuck_macro[f] >= 0) begin
        faulty[stuck_macro[f]] = 1'b1;
      end
    end
    if (expect_fail != 0 && fail_command < 0 && bist_valid === 1'b1 && bist_write === 1'b0 &&
        int'(bist_addr) == expect_addr) begin
      for (int f = 0; f < 2; f++) begin
        if (stuck_macro[f] == expect_macro && stuck_addr[f] == expect_addr && stuck_bit[f] == expect_bit &&
            int'(bist_data) != stuck_value[f]) begin
          fail_command = cycle;
        end
      end
    end
    if (expect_fail != 0 && fail_seen < 0 && bist_fail[expect_macro] === 1'b1) begin
      fail_seen = cycle;
      if (fail_seen != fail_command + 4) begin
        fail($sformatf("channel %0d failed %0d cycles after the read", expect_macro, fail_seen - fail_command));
      end
      if (int'(bist_fail_bit[6 * expect_macro +: 6]) != expect_bit) begin
        fail($sformatf("channel %0d reports bit %0d", expect_macro, bist_fail_bit[6 * expect_macro +: 6]));
      end
    end
    // The channel pipes hold unknown values until the first commands have passed through.
    run_cycle = (busy === 1'b1) ? run_cycle + 1 : 0;
    if (run_cycle > 6 && (bist_fail & ~faulty) !== '0) begin
      fail($sformatf("unexpected channel fail %h", bist_fail));
    end
    if (busy === 1'b1 && (dw_valid !== 4'd0 || dw_early_valid !== 4'd0 || tb_done_valid !== 4'd0 || tb_busy !== 12'd0)) begin
      fail("path memory not held during the run");
    end
  end

  initial begin
    int length;
    void'($value$plusargs("stuck_macro=%d", stuck_macro[0]));
    void'($value$plusargs("stuck_addr=%d", stuck_addr[0]));
    void'($value$plusargs("stuck_bit=%d", stuck_bit[0]));
    void'($value$plusargs("stuck_value=%d", stuck_value[0]));
    void'($value$plusargs("stuck_macro2=%d", stuck_macro[1]));
    void'($value$plusargs("stuck_addr2=%d", stuck_addr[1]));
    void'($value$plusargs("stuck_bit2=%d", stuck_bit[1]));
    void'($value$plusargs("stuck_value2=%d", stuck_value[1]));
    first_failure();

    repeat (4) tick();
    rst = 1'b0;
    repeat (2) tick();

    // RUN
    start = 1'b1;
    tick();
    start = 1'b0;
    length = 1;
    while (busy === 1'b1 && length < 3000) begin
      tick();
      length++;
    end
    if (done !== 1'b1 || length != 2568) begin
      fail($sformatf("run ended after %0d cycles, done %b", length, done));
    end
    $display("mbist_tb: run of %0d cycles, fail %b macro %0d addr %0d bit %0d",
             length, result_fail, result_macro, result_addr, result_bit);
    if (expect_fail == 0) begin
      if (result_fail !== 1'b0 || result_macro !== 5'd0 || result_addr !== 8'd0 || result_bit !== 6'd0) begin
        fail("fault reported in fault-free macros");
      end
    end else begin
      if (result_fail !== 1'b1 || int'(result_macro) != expect_macro || int'(result_addr) != expect_addr ||
          int'(result_bit) != expect_bit) begin
        fail($sformatf("expected macro %0d addr %0d bit %0d", expect_macro, expect_addr, expect_bit));
      end
      if (fail_seen < 0) begin
        fail("the faulty channel never failed");
      end
    end

    // FUNCTIONAL PORTS AFTER THE RUN
    repeat (2) tick();
    wr_en = 1'b1;
    wr_addr = 7'd99;
    wr_mask = 64'h00FF_00FF_00FF_00FF;
    wr_data = 64'h1234_5678_9ABC_DEF0;
    tick();
    wr_en = 1'b0;
    rd_en = 1'b1;
    rd_addr = 7'd99;
    tick();
    rd_en = 1'b0;
    for (int s = 0; s < psp_pkg::NUM_SLOTS; s++) begin
      if (rd_data[s] !== 64'h0034_0078_00BC_00F0 && !(s == stuck_macro[0] && stuck_addr[0] == 99)) begin
        fail($sformatf("buffer %0d reads %h after the run", s, rd_data[s]));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("mbist_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
