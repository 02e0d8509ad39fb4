// Unit bench of mbist_controller against channel models with stuck-at cells.
module mbist_controller_tb #(
  parameter int M = 8
);

  localparam int MACROS = psp_pkg::NUM_SLOTS + 4 * psp_pkg::path_macros(M);
  localparam int OPERATIONS = 256 * 10;
  localparam int MAX_FAULTS = 8;

  // PLUSARGS
  int seed = 1;
  int rounds = 40;

  // DUT
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                start = 1'b0;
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
  logic                bist_clk;

  mbist_controller #(.NUM_SURVIVORS(M)) dut (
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

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (1'b0),
    .gated_clk   (bist_clk)
  );

  always #1 clk = ~clk;

  // FAULTS
  int faults = 0;
  int fault_macro [MAX_FAULTS];
  int fault_addr [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  int fault_value [MAX_FAULTS];

  // CHANNEL MODELS
  // Four register stages on bist_clk as in the wrappers, so that a run cut short leaves
  // stale state behind exactly as the real channels do.
  logic       command_read;
  logic [7:0] command_addr;
  logic       command_data;
  logic       pending_read;
  logic [7:0] pending_addr;
  logic       pending_data;
  logic       check_read;
  logic [7:0] check_addr;
  logic       check_data;

  always @(posedge bist_clk) begin
    command_read <= bist_valid & ~bist_write;
    command_addr <= bist_addr;
    command_data <= bist_data;
    pending_read <= command_read;
    pending_addr <= command_addr;
    pending_data <= command_data;
    check_read <= pending_read;
    check_addr <= pending_addr;
    check_data <= pending_data;
    for (int k = 0; k < MACROS; k++) begin
      int lowest;
      lowest = -1;
      if (check_read && (k >= 12 || check_addr < 8'd128)) begin
        for (int f = 0; f < faults; f++) begin
          if (fault_macro[f] == k && fault_addr[f] == int'(check_addr) && fault_value[f] != int'(check_data)) begin
            if (lowest < 0 || fault_bit[f] < lowest) begin
              lowest = fault_bit[f];
            end
          end
        end
      end
      bist_fail[k] <= (lowest >= 0);
      bist_fail_bit[6 * k +: 6] <= (lowest >= 0) ? 6'(lowest) : 6'd0;
    end
  end

  // REFERENCE
  int  errors = 0;
  int  cycle = 0;
  int  expect_fail;
  int  expect_macro;
  int  expect_addr;
  int  expect_bit;

  task automatic fail(string text);
    errors++;
    $display("mbist_controller_tb cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // The first failing read of March C-, then the lowest macro, then the lowest bit.
  task automatic first_failure();
    int element_value [6];
    expect_fail = 0;
    expect_macro = 0;
    expect_addr = 0;
    expect_bit = 0;
    element_value = '{0, 0, 1, 0, 1, 0};
    for (int e = 1; e < 6; e++) begin
      for (int i = 0; i < 256; i++) begin
        int a;
        a = (e == 3 || e == 4) ? 255 - i : i;
        for (int k = 0; k < MACROS; k++) begin
          int lowest;
          lowest = -1;
          if (k < 12 && a >= 128) begin
            continue;
          end
          for (int f = 0; f < faults; f++) begin
            if (fault_macro[f] == k && fault_addr[f] == a && fault_value[f] != element_value[e]) begin
              if (lowest < 0 || fault_bit[f] < lowest) begin
                lowest = fault_bit[f];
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

  task automatic check_result(string name);
    if (result_fail !== 1'(expect_fail) || (expect_fail != 0 &&
        (result_macro !== 5'(expect_macro) || result_addr !== 8'(expect_addr) || result_bit !== 6'(expect_bit))) ||
        (expect_fail == 0 && (result_macro !== 5'd0 || result_addr !== 8'd0 || result_bit !== 6'd0))) begin
      fail($sformatf("%s: result fail %b macro %0d addr %0d bit %0d, expected fail %0d macro %0d addr %0d bit %0d",
                     name, result_fail, result_macro, result_addr, result_bit,
                     expect_fail, expect_macro, expect_addr, expect_bit));
    end
  endtask

  // One full run: returns the cycles from start to done.
  task automatic run(string name);
    int length;
    int dones;
    start = 1'b1;
    tick();
    start = 1'b0;
    if (busy !== 1'b1 || bist_active !== 1'b1) begin
      fail($sformatf("%s: not busy after start", name));
    end
    length = 1;
    dones = 0;
    while (busy === 1'b1 && length < OPERATIONS + 100) begin
      if (length == 700) begin
        start = 1'b1;
      end
      tick();
      start = 1'b0;
      length++;
      if (done === 1'b1) begin
        dones++;
      end
    end
    if (done !== 1'b1 || dones != 1) begin
      fail($sformatf("%s: done not a single pulse at the end of the run", name));
    end
    if (length != OPERATIONS + 8) begin
      fail($sformatf("%s: run took %0d cycles", name, length));
    end
    tick();
    if (done !== 1'b0 || busy !== 1'b0 || bist_active !== 1'b0) begin
      fail($sformatf("%s: done or busy left high", name));
    end
    check_result(name);
  endtask

  task automatic add_fault(int macro, int addr, int bit_index, int value);
    fault_macro[faults] = macro;
    fault_addr[faults] = addr;
    fault_bit[faults] = bit_index;
    fault_value[faults] = value;
    faults++;
  endtask

  task automatic random_faults();
    int count;
    int base;
    faults = 0;
    count = $urandom % 5;
    base = ($urandom % 2 == 0) ? 0 : 124 + $urandom % 128;
    for (int f = 0; f < count; f++) begin
      int macro;
      int width;
      macro = $urandom % MACROS;
      width = (macro < 12) ? 64 : 32;
      add_fault(macro, (base + $urandom % 6) % 256, $urandom % width, $urandom % 2);
    end
  endtask

  // BIT COVERAGE OF THE SEQUENCE
  // Watches the broadcast and counts the operations of each kind.
  int writes0 = 0;
  int writes1 = 0;
  int reads0 = 0;
  int reads1 = 0;

  always @(posedge clk) begin
    if (bist_valid === 1'b1) begin
      if (bist_write) begin
        if (bist_data) writes1++; else writes0++;
      end else begin
        if (bist_data) reads1++; else reads0++;
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    repeat (4) tick();
    rst = 1'b0;
    tick();

    // fault-free run, and the operation counts of March C-
    faults = 0;
    first_failure();
    run("clean");
    if (writes0 != 768 || writes1 != 512 || reads0 != 768 || reads1 != 512) begin
      fail($sformatf("operation counts w0 %0d w1 %0d r0 %0d r1 %0d", writes0, writes1, reads0, reads1));
    end

    // directed priority cases
    faults = 0;
    add_fault(MACROS - 4, 40, 7, 0);
    add_fault(5, 40, 9, 0);
    add_fault(5, 40, 3, 0);
    first_failure();
    run("same read, lowest macro then lowest bit");
    faults = 0;
    add_fault(7, 60, 3, 0);
    add_fault(6, 60, 30, 0);
    add_fault(6, 61, 2, 0);
    first_failure();
    run("same read, lowest macro of a group");
    faults = 0;
    add_fault(2, 90, 1, 0);
    add_fault(MACROS - 1, 30, 31, 0);
    first_failure();
    run("earliest read wins over the lower macro");
    faults = 0;
    add_fault(0, 200, 0, 1);
    add_fault(13, 250, 4, 0);
    first_failure();
    run("input buffer skips rows from 128");
    faults = 0;
    add_fault(14, 250, 4, 0);
    add_fault(15, 10, 4, 1);
    first_failure();
    run("stuck-at-1 fails in the first read element");

    // random faults
    for (int r = 0; r < rounds; r++) begin
      random_faults();
      first_failure();
      run($sformatf("random round %0d", r));
    end

    // a reset keeps the result, and a reset in mid-run ends it without done
    faults = 0;
    add_fault(17, 3, 2, 0);
    first_failure();
    run("before reset");
    rst = 1'b1;
    repeat (3) tick();
    rst = 1'b0;
    tick();
    check_result("after reset");
    faults = 0;
    add_fault(9, 100, 60, 1);
    start = 1'b1;
    tick();
    start = 1'b0;
    repeat (1500) tick();
    rst = 1'b1;
    tick();
    if (busy !== 1'b0 || bist_active !== 1'b0 || done !== 1'b0) begin
      fail("reset in mid-run left the run going");
    end
    repeat (2) tick();
    rst = 1'b0;
    repeat (3) begin
      tick();
      if (busy !== 1'b0 || done !== 1'b0) begin
        fail("run resumed after reset");
      end
    end
    expect_fail = 1;
    expect_macro = 9;
    expect_addr = 100;
    expect_bit = 60;
    check_result("aborted run");

    // the run after an aborted one starts clean
    faults = 0;
    first_failure();
    run("after aborted run");

    // a one-cycle reset while a failing read is in the result pipe, then a start at once
    faults = 0;
    add_fault(13, 20, 5, 1);
    start = 1'b1;
    tick();
    start = 1'b0;
    while (!(bist_valid === 1'b1 && bist_write === 1'b0 && bist_addr == 8'd20 && bist_data === 1'b0)) begin
      tick();
    end
    repeat (5) tick();
    rst = 1'b1;
    tick();
    rst = 1'b0;
    faults = 0;
    first_failure();
    run("stale result pipe after a short reset");

    $display("mbist_controller_tb: %0d runs checked", rounds + 10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("mbist_controller_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
