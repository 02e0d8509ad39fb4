// Unit bench of path_memory: traceback decisions against a row-level reference.
module path_memory_tb #(
  parameter int M = 8
);

  localparam int P = psp_pkg::parent_bits(M);
  localparam int PM_MACROS = psp_pkg::path_macros(M);
  localparam int F = P + 9;
  localparam int ROW_BITS = M * F;
  localparam int LEAD_IN = 64;
  localparam int BODY = 384;
  localparam int TAIL = 64;
  localparam int WINDOW = LEAD_IN + BODY + TAIL;
  localparam int DEPTH = 24;
  localparam int REGION = 85;

  // PLUSARGS
  int seed = 1;
  int issue_percent = 100;
  int aligned = 1;
  int windows = 3;
  int reset_at = 0;
  int overflow = 0;

  // DUT
  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                pm_write_valid = 1'b0;
  logic [3:0]          pm_write_slot = '0;
  logic [7:0]          pm_write_row = '0;
  logic [ROW_BITS-1:0] pm_write_data = '0;
  logic                tb_request_valid = 1'b0;
  logic [3:0]          tb_request_slot = '0;
  logic [8:0]          tb_request_step = '0;
  logic [7:0]          tb_request_row = '0;
  logic [P-1:0]        tb_request_survivor = '0;
  logic [3:0]          dw_valid;
  logic [15:0]         dw_slot;
  logic [35:0]         dw_step;
  logic [35:0]         dw_data;
  logic [3:0]          dw_early_valid;
  logic [15:0]         dw_early_slot;
  logic [3:0]          tb_done_valid;
  logic [15:0]         tb_done_slot;
  logic [35:0]         tb_done_step;
  logic [11:0]         tb_busy;
  logic [4*PM_MACROS-1:0]   bist_fail;
  logic [4*PM_MACROS*6-1:0] bist_fail_bit;

  path_memory #(.NUM_SURVIVORS(M)) dut (
    .clk                 (clk),
    .bist_clk            (1'b0),
    .rst                 (rst),
    .pm_write_valid      (pm_write_valid),
    .pm_write_slot       (pm_write_slot),
    .pm_write_row        (pm_write_row),
    .pm_write_data       (pm_write_data),
    .tb_request_valid    (tb_request_valid),
    .tb_request_slot     (tb_request_slot),
    .tb_request_step     (tb_request_step),
    .tb_request_row      (tb_request_row),
    .tb_request_survivor (tb_request_survivor),
    .dw_valid            (dw_valid),
    .dw_slot             (dw_slot),
    .dw_step             (dw_step),
    .dw_data             (dw_data),
    .dw_early_valid      (dw_early_valid),
    .dw_early_slot       (dw_early_slot),
    .tb_done_valid       (tb_done_valid),
    .tb_done_slot        (tb_done_slot),
    .tb_done_step        (tb_done_step),
    .tb_busy             (tb_busy),
    .bist_active         (1'b0),
    .bist_valid          (1'b0),
    .bist_write          (1'b0),
    .bist_addr           (8'd0),
    .bist_data           (1'b0),
    .bist_fail           (bist_fail),
    .bist_fail_bit       (bist_fail_bit)
  );

  always #1 clk = ~clk;

  // REFERENCE STATE
  logic [ROW_BITS-1:0] shadow [4][256];
  int                  running [12];
  int                  step [12];
  int                  hold [12];
  int                  done_windows [12];
  int                  pending [12];
  int                  received [12];
  int                  expect_checkpoint [12];
  int                  expect_step [12][DEPTH];
  logic [8:0]          expect_data [12][DEPTH];
  int                  oldest_row [12];
  int                  request_cycle [12];
  int                  busy_set_at [12];
  int                  busy_clear_at [12];
  logic [11:0]         busy_model;
  logic [3:0]          early_seen;
  logic [15:0]         early_slot_seen;
  int                  cycle = 0;
  int                  errors = 0;
  int                  decisions = 0;
  int                  tracebacks = 0;
  int                  worst_latency = 0;

  function automatic int region_row(int slot, int n);
    return REGION * (slot / 4) + (n % REGION);
  endfunction

  function automatic logic readout_checkpoint(int n);
    int j;
    if (n < LEAD_IN + 23 || ((n - LEAD_IN + 1) % 24) != 0) begin
      return 1'b0;
    end
    j = (n - LEAD_IN + 1) / 24;
    return (j >= 3) && (n <= LEAD_IN + BODY + 47);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("path_memory_tb cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic clear_reference();
    for (int s = 0; s < 12; s++) begin
      running[s] = 0;
      step[s] = 0;
      hold[s] = aligned ? 1 : 1 + ($urandom % 40);
      pending[s] = 0;
      received[s] = 0;
      busy_set_at[s] = -1;
      busy_clear_at[s] = -1;
    end
    busy_model = '0;
    early_seen = '0;
  endtask

  // EXPECTED DECISIONS OF ONE REQUEST
  task automatic queue_traceback(int slot, int checkpoint, int survivor);
    int x;
    int row;
    logic [F-1:0] field;
    if (pending[slot] != 0) begin
      fail($sformatf("slot %0d requests a second traceback", slot));
    end
    x = survivor;
    for (int i = 0; i < DEPTH; i++) begin
      row = region_row(slot, checkpoint - i);
      field = shadow[slot % 4][row][F * x +: F];
      expect_step[slot][i] = checkpoint - i;
      expect_data[slot][i] = field[F-1:P];
      x = int'(field[P-1:0]);
    end
    pending[slot] = 1;
    received[slot] = 0;
    expect_checkpoint[slot] = checkpoint;
    oldest_row[slot] = checkpoint - DEPTH + 1;
    request_cycle[slot] = cycle;
    busy_set_at[slot] = cycle + 1;
  endtask

  // OUTPUT CHECKS IN THE MIDDLE OF A CYCLE
  task automatic check_outputs();
    int slot;
    for (int s = 0; s < 12; s++) begin
      if (busy_set_at[s] == cycle) begin
        busy_model[s] = 1'b1;
      end
      if (busy_clear_at[s] == cycle) begin
        busy_model[s] = 1'b0;
      end
    end
    if (tb_busy !== busy_model) begin
      fail($sformatf("tb_busy %03h, expected %03h", tb_busy, busy_model));
    end
    for (int b = 0; b < 4; b++) begin
      if (dw_valid[b] !== early_seen[b]) begin
        fail($sformatf("bank %0d: dw_valid %b after dw_early_valid %b", b, dw_valid[b], early_seen[b]));
      end
      if (dw_valid[b] === 1'b1) begin
        slot = int'(dw_slot[4 * b +: 4]);
        if (dw_slot[4 * b +: 4] !== early_slot_seen[4 * b +: 4]) begin
          fail($sformatf("bank %0d: dw_slot %0d, announced %0d", b, slot, early_slot_seen[4 * b +: 4]));
        end
        if (slot % 4 != b || slot > 11 || pending[slot] == 0 || received[slot] >= DEPTH) begin
          fail($sformatf("bank %0d: unexpected decision for slot %0d", b, slot));
        end else begin
          if (dw_step[9 * b +: 9] !== 9'(expect_step[slot][received[slot]]) ||
              dw_data[9 * b +: 9] !== expect_data[slot][received[slot]]) begin
            fail($sformatf("slot %0d: decision step %0d data %03h, expected step %0d data %03h",
                           slot, dw_step[9 * b +: 9], dw_data[9 * b +: 9],
                           expect_step[slot][received[slot]], expect_data[slot][received[slot]]));
          end
          received[slot]++;
          decisions++;
        end
      end
      if (tb_done_valid[b] === 1'b1) begin
        slot = int'(tb_done_slot[4 * b +: 4]);
        if (slot % 4 != b || slot > 11 || pending[slot] == 0) begin
          fail($sformatf("bank %0d: unexpected tb_done for slot %0d", b, slot));
        end else if (received[slot] != DEPTH) begin
          fail($sformatf("slot %0d: tb_done after %0d decisions", slot, received[slot]));
        end else if (tb_done_step[9 * b +: 9] !== 9'(expect_checkpoint[slot])) begin
          fail($sformatf("slot %0d: tb_done_step %0d, expected %0d", slot, tb_done_step[9 * b +: 9],
                         expect_checkpoint[slot]));
        end else begin
          pending[slot] = 0;
          tracebacks++;
          busy_clear_at[slot] = cycle + 1;
          if (cycle - request_cycle[slot] > worst_latency) begin
            worst_latency = cycle - request_cycle[slot];
          end
        end
      end else if (tb_done_valid[b] !== 1'b0) begin
        fail($sformatf("bank %0d: tb_done_valid unknown", b));
      end
      early_seen[b] = dw_early_valid[b];
    end
    early_slot_seen = dw_early_slot;
  endtask

  // STIMULUS FOR THE NEXT CYCLE, ONE SLOT A CYCLE AS THE LOOP ISSUES
  task automatic drive_inputs();
    int s;
    int row;
    logic [ROW_BITS-1:0] data;
    logic issue;
    pm_write_valid = 1'b0;
    tb_request_valid = 1'b0;
    s = cycle % 12;
    if (running[s] == 0) begin
      if (done_windows[s] < windows && pending[s] == 0 && busy_model[s] == 1'b0) begin
        if (hold[s] > 0) begin
          hold[s]--;
        end else begin
          running[s] = 1;
          step[s] = 0;
        end
      end
      return;
    end
    issue = ($urandom % 100) < issue_percent;
    if (!issue) begin
      return;
    end
    row = region_row(s, step[s]);
    for (int k = 0; k < ROW_BITS; k += 32) begin
      data[k +: 32] = $urandom;
    end
    for (int x = 0; x < M; x++) begin
      if (int'(data[F * x +: P]) >= M) begin
        data[F * x +: P] = P'($urandom % M);
      end
    end
    if (pending[s] != 0 && step[s] - REGION >= oldest_row[s] && step[s] - REGION <= expect_checkpoint[s]) begin
      fail($sformatf("slot %0d overwrites step %0d before its traceback ended", s, step[s] - REGION));
    end
    shadow[s % 4][row] = data;
    pm_write_valid = 1'b1;
    pm_write_slot = 4'(s);
    pm_write_row = 8'(row);
    pm_write_data = data;
    if (readout_checkpoint(step[s])) begin
      int checkpoint;
      int survivor;
      checkpoint = step[s] - 48;
      survivor = $urandom % M;
      queue_traceback(s, checkpoint, survivor);
      tb_request_valid = 1'b1;
      tb_request_slot = 4'(s);
      tb_request_step = 9'(checkpoint);
      tb_request_row = 8'(region_row(s, checkpoint));
      tb_request_survivor = P'(survivor);
    end
    step[s]++;
    if (step[s] == WINDOW) begin
      running[s] = 0;
      done_windows[s]++;
      hold[s] = aligned ? 0 : $urandom % 20;
    end
  endtask

  // QUEUE OVERFLOW
  // Four requests to one bank in a row must trip the engine's assertion.
  task automatic flood_bank();
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      tb_request_valid = 1'b1;
      tb_request_slot = 4'd0;
      tb_request_step = 9'(200 + i);
      tb_request_row = 8'd10;
      tb_request_survivor = '0;
    end
    @(negedge clk);
    tb_request_valid = 1'b0;
    repeat (5) @(negedge clk);
    $display("path_memory_tb: overflow not detected");
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    bit finished;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("issue_percent=%d", issue_percent));
    void'($value$plusargs("aligned=%d", aligned));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("overflow=%d", overflow));
    void'($urandom(seed));
    for (int s = 0; s < 12; s++) begin
      done_windows[s] = 0;
    end
    clear_reference();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (overflow != 0) begin
      flood_bank();
    end
    finished = 1'b0;
    while (!finished) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (reset_at != 0 && cycle == reset_at) begin
        rst = 1'b1;
        pm_write_valid = 1'b0;
        tb_request_valid = 1'b0;
        repeat (2) begin
          @(negedge clk);
          cycle++;
        end
        @(negedge clk);
        cycle++;
        if (dw_valid !== 4'd0 || dw_early_valid !== 4'd0 || tb_done_valid !== 4'd0 || tb_busy !== 12'd0) begin
          fail("outputs not idle in reset");
        end
        rst = 1'b0;
        for (int s = 0; s < 12; s++) begin
          done_windows[s] = 0;
        end
        clear_reference();
        reset_at = 0;
        continue;
      end
      drive_inputs();
      finished = 1'b1;
      for (int s = 0; s < 12; s++) begin
        if (done_windows[s] < windows || pending[s] != 0 || busy_model[s] != 1'b0) begin
          finished = 1'b0;
        end
      end
      if (cycle > 400000) begin
        fail("time-out");
        finished = 1'b1;
      end
    end
    repeat (4) @(negedge clk);
    $display("path_memory_tb: %0d tracebacks, %0d decisions, worst request to done %0d cycles (%0d.%0d steps)",
             tracebacks, decisions, worst_latency, worst_latency / 12, (worst_latency % 12) * 10 / 12);
    if (errors == 0 && tracebacks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
