// Stream bench of the whole detector: samples in with gaps, decisions out with stalls, against the model.
module stream_tb #(
  parameter int NUM_SURVIVORS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 16384;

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
  string       test_name = "stream";              // stream, reset, mbist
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
    void'($value$plusargs("test=%s", test_name));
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
  // Ring words change on falling edges, half a cycle from the node's sampling edge.
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  logic [15:0] ring_value;

  // The node answers one ring_clk cycle behind each word, so the response header shows at
  // the falling edge after the request header.
  task automatic ring_read(input logic [7:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data = 16'd0;
    if (!(ring_out_valid && ring_out_data == {2'b10, 6'd0, address})) begin
      errors++;
      $display("ERROR no response to the read of %h", address);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_value = ring_out_data;
  endtask

  // TAP
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  logic [31:0] tap_captured;

  task automatic tap_data(input logic [31:0] value, input int length);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_captured = '0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms <= (i == length - 1);
      tdi <= value[i];
      tap_captured[i] = tdo;
      @(posedge tck);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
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

  // SINK
  int received = 0;
  bit traffic_on = 1'b0;     // set once the detector runs, cleared while a reset or MBIST run cuts the stream
  bit restart = 1'b0;        // set to start the stream and the decisions again from sample 0
  bit cut = 1'b1;            // before the run, or a reset or MBIST run, may drop an offered beat

  // Source and sink share one process, so that a restart and the counts it clears never race.
  always @(posedge clk) begin
    if (restart) begin
      restart = 1'b0;
      taken_beats = 0;
      received = 0;
    end else begin
      if (smp_valid && smp_ready) begin
        taken_beats++;
      end
      if (dec_valid && dec_ready) begin
        if (received < expected_count && dec_data !== expected_beats[received][35:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR beat %0d (window %0d row %0d): got %h expected %h", received,
                     received / (sizes[1] / 4), received % (sizes[1] / 4), dec_data,
                     expected_beats[received][35:0]);
          end
        end
        received++;
      end
    end
    source_random = next_random(source_random);
    if (traffic_on && taken_beats < input_count && (source_random % 100) < source_percent) begin
      smp_valid <= 1'b1;
      smp_data <= input_beats[taken_beats][63:0];
    end else begin
      smp_valid <= 1'b0;
      smp_data <= 'x;
    end
    sink_random = next_random(sink_random);
    dec_ready <= traffic_on && ((sink_random % 100) < sink_percent);
  end

  // held until taken
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [35:0] last_data;

  always @(posedge clk) begin
    if (!cut && last_valid && !last_ready && (!dec_valid || dec_data !== last_data)) begin
      errors++;
      $display("ERROR dec_valid or dec_data changed before the beat was taken");
    end
    last_valid <= dec_valid;
    last_ready <= dec_ready;
    last_data <= dec_data;
  end

  // COUNTS FOR THE COUNTERS
  // A window counts once its last beat is taken, so windows follow from the symbols sent
  // since the stream last started.
  int count_symbols = 0;
  int symbols_since_start = 0;
  int windows_before = 0;
  int count_idle = 0;
  int count_stall = 0;

  always @(posedge clk) begin
    count_symbols += 4 * (dec_valid && dec_ready);
    symbols_since_start += 4 * (dec_valid && dec_ready);
    count_idle += (smp_ready && !smp_valid);
    count_stall += (dec_valid && !dec_ready);
  end

  // ISSUE STREAM
  // Every issued step is checked against the window geometry and the input stream: the slot,
  // the step order within each window, the sample, the path-memory rows, the checkpoints and
  // the hand-over.
  int issue_window [12];
  int issue_next [12];
  int issue_started = 0;
  int issue_errors = 0;
  bit reset_acted = 1'b0;    // nothing inside is judged before the first reset has acted

  always @(posedge clk) begin
    if (dut.datapath_rst === 1'b1) begin
      reset_acted = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (dut.datapath_rst !== 1'b0 || !reset_acted) begin
      issue_started = 0;
      for (int s = 0; s < 12; s++) begin
        issue_next[s] = -1;
      end
    end else if (dut.issue_valid) begin
      int slot;
      int step;
      int lead;
      int body;
      int sample;
      int check;
      int index;
      bit at_check;
      logic [15:0] expected_sample;
      slot = int'(dut.issue_slot);
      step = int'(dut.issue_step);
      lead = int'(sizes[0]);
      body = int'(sizes[1]);
      if (slot != int'(dut.slot_count)) begin
        issue_fail($sformatf("step of slot %0d issued with slot_count %0d", slot, dut.slot_count));
      end
      if (dut.issue_first) begin
        if (step != 0 || issue_started % 12 != slot || (issue_next[slot] != -1 && issue_next[slot] != int'(sizes[0] + sizes[1] + sizes[2]))) begin
          issue_fail($sformatf("window %0d starts in slot %0d at step %0d", issue_started, slot, step));
        end
        issue_window[slot] = issue_started;
        issue_started++;
      end else if (step != issue_next[slot]) begin
        issue_fail($sformatf("slot %0d issues step %0d, expected %0d", slot, step, issue_next[slot]));
      end
      issue_next[slot] = step + 1;
      sample = issue_window[slot] * body + step;
      expected_sample = input_beats[sample / 4][16 * (sample % 4) +: 16];
      if (dut.issue_sample !== expected_sample) begin
        issue_fail($sformatf("window %0d step %0d: sample %h, expected %h", issue_window[slot], step,
                             dut.issue_sample, expected_sample));
      end
      if (int'(dut.issue_pm_row) != 85 * (slot / 4) + step % 85 || dut.issue_handover != (step == 32)) begin
        issue_fail($sformatf("window %0d step %0d: row %0d, hand-over %b", issue_window[slot], step,
                             dut.issue_pm_row, dut.issue_handover));
      end
      at_check = (step + 1 >= lead + 24) && ((step + 1 - lead) % 24 == 0);
      index = at_check ? (step + 1 - lead) / 24 : 0;
      check = (at_check && step <= lead + body + 47);
      if (dut.issue_arm != (check && index <= body / 24) || dut.issue_readout != (check && index >= 3)
          || (check && dut.issue_ptr_set != index % 2)) begin
        issue_fail($sformatf("window %0d step %0d: arm %b readout %b set %b", issue_window[slot], step,
                             dut.issue_arm, dut.issue_readout, dut.issue_ptr_set));
      end
      if (dut.issue_readout && (int'(dut.issue_tb_step) != step - 48
                                || int'(dut.issue_tb_row) != 85 * (slot / 4) + (step - 48) % 85)) begin
        issue_fail($sformatf("window %0d step %0d: traceback of step %0d at row %0d", issue_window[slot], step,
                             dut.issue_tb_step, dut.issue_tb_row));
      end
    end
  end

  // inner rules of the sequencer and the output, once the reset has acted
  int last_start_slot = -1;

  always @(posedge clk) begin
    if (dut.datapath_rst === 1'b0 && reset_acted) begin
      if (dut.issue_valid && dut.issue_first) begin
        last_start_slot = int'(dut.issue_slot);
      end
      if (dut.handover_valid && (int'(dut.handover_slot) != last_start_slot || dut.u_sequencer.start_ready
                                 || dut.u_sequencer.project_busy)) begin
        issue_fail($sformatf("hand-over from slot %0d, last start in slot %0d", dut.handover_slot, last_start_slot));
      end
      if (|(dut.u_sequencer.decision_hit & (dut.u_sequencer.write_first | dut.u_sequencer.write_second))) begin
        issue_fail("a decision write meets a sample write");
      end
      if (dut.u_output.queue_count > 8) begin
        issue_fail("the decision queue overflows");
      end
    end else begin
      last_start_slot = -1;
    end
  end

  task automatic issue_fail(input string message);
    errors++;
    issue_errors++;
    if (issue_errors <= 10) begin
      $display("ERROR issue: %s", message);
    end
  endtask

  // KNOWN OUTPUTS
  // From the tenth clk edge after the first reset, the stream ports are never unknown.
  int clean_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && clean_edges < 10) begin
      clean_edges++;
    end
    if (clean_edges == 10 && ($isunknown(smp_ready) || $isunknown(dec_valid)
                              || (dec_valid && $isunknown(dec_data)))) begin
      errors++;
      $display("ERROR smp_ready %b dec_valid %b dec_data %h", smp_ready, dec_valid, dec_data);
    end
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

  // CUTS
  // A cut comes after a third of the decisions. The stream then starts again from sample 0,
  // and so do the decisions.
  task automatic restart_stream(input bit counters_cleared);
    @(negedge clk);
    restart = 1'b1;
    cut = 1'b0;
    if (counters_cleared) begin
      count_symbols = 0;
      count_idle = 0;
      count_stall = 0;
      windows_before = 0;
    end else begin
      windows_before += symbols_since_start / int'(sizes[1]);
    end
    symbols_since_start = 0;
    traffic_on = 1'b1;
  endtask

  task automatic cut_by_reset();
    while (received < expected_count / 3) begin
      @(posedge clk);
    end
    #($urandom_range(999) / 1000.0);
    traffic_on = 1'b0;
    cut = 1'b1;
    rst_n = 1'b0;
    // 64 ns is 64 clk cycles here
    for (int edges = 1; edges <= 64; edges++) begin
      @(posedge clk);
      #0.1;
      if (edges >= 3 && (smp_ready !== 1'b0 || dec_valid !== 1'b0)) begin
        errors++;
        $display("ERROR smp_ready %b dec_valid %b at edge %0d of the reset", smp_ready, dec_valid, edges);
      end
    end
    rst_n = 1'b1;
    repeat (20) begin
      @(posedge clk);
      #0.1;
      if (smp_ready !== 1'b0 || dec_valid !== 1'b0) begin
        errors++;
        $display("ERROR smp_ready %b dec_valid %b after the reset, before the apply", smp_ready, dec_valid);
      end
    end
    ring_write(8'h01, 16'h0003);
    restart_stream(1'b1);
  endtask

  task automatic cut_by_mbist();
    realtime started;
    while (received < expected_count / 3) begin
      @(posedge clk);
    end
    tap_step(1'b0, 1'b0);
    tap_instruction(4'b1000);
    traffic_on = 1'b0;
    cut = 1'b1;
    tap_data(32'd1, 1);
    started = $realtime;
    // the run lasts about 2,600 cycles; its middle must show idle ports
    #500;
    repeat (1500) begin
      @(posedge clk);
      #0.1;
      if (smp_ready !== 1'b0 || dec_valid !== 1'b0) begin
        errors++;
        $display("ERROR smp_ready %b dec_valid %b while MBIST runs", smp_ready, dec_valid);
        break;
      end
    end
    tap_instruction(4'b1001);
    do begin
      tap_data(32'd0, 23);
    end while (tap_captured[0]);
    if (tap_captured[2:1] != 2'b01) begin
      errors++;
      $display("ERROR MBIST status %h: expected done without fail", tap_captured[22:0]);
    end
    $display("MBIST run over after %0.1f ns, status %h", $realtime - started, tap_captured[22:0]);
    restart_stream(1'b0);
  endtask

  // COUNTERS
  // The snapshot is taken somewhere between the request and the end of the transfer, so
  // the idle count is checked against the counts at those two times.
  task automatic check_counters();
    int idle_before;
    int idle_after;
    int stall_before;
    int stall_after;
    logic [31:0] value [4];
    int count_windows;
    // a longer tail may decide more than the model's whole windows: stop taking them first
    @(negedge clk);
    traffic_on = 1'b0;
    repeat (4) @(posedge clk);
    count_windows = windows_before + symbols_since_start / int'(sizes[1]);
    idle_before = count_idle;
    stall_before = count_stall;
    ring_write(8'h01, 16'h0004);
    do begin
      ring_read(8'h01);
    end while (ring_value[2]);
    idle_after = count_idle;
    stall_after = count_stall;
    for (int i = 0; i < 8; i++) begin
      ring_read(8'(8'h20 + i));
      value[i / 2][16 * (i % 2) +: 16] = ring_value;
    end
    $display("counters: windows %0d symbols %0d idle %0d stall %0d", value[0], value[1], value[2], value[3]);
    if (value[0] != count_windows || value[1] != count_symbols || value[2] < idle_before || value[2] > idle_after
        || value[3] < stall_before || value[3] > stall_after) begin
      errors++;
      $display("ERROR counters, expected windows %0d symbols %0d idle %0d to %0d stall %0d to %0d", count_windows,
               count_symbols, idle_before, idle_after, stall_before, stall_after);
    end
  endtask

  // WATCHDOG
  initial begin
    #(2000000);
    $display("ERROR watchdog: %0d of %0d decision beats, %0d of %0d beats taken", received, expected_count,
             taken_beats, input_count);
    $display("BENCH FAIL");
    $finish;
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
    restart_stream(1'b1);

    if (test_name == "reset") begin
      cut_by_reset();
    end else if (test_name == "mbist") begin
      cut_by_mbist();
    end

    while (received < expected_count) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check_counters();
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
