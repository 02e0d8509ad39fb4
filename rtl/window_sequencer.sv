// Cuts the sample stream into windows, fills the input buffers and issues the trellis steps.
module window_sequencer (
  input  logic         clk,
  input  logic         rst,

  // SAMPLE STREAM
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,
  output logic         input_idle,            // smp_ready high and smp_valid low, one cycle late

  // CONFIGURATION
  input  logic [9:0]   cfg_lead_in,
  input  logic [9:0]   cfg_body,
  input  logic [9:0]   cfg_tail,
  input  logic         cfg_run,
  input  logic         cfg_set,

  // ISSUE
  output logic [3:0]   slot_count,
  output logic         issue_valid,
  output logic         issue_first,
  output logic [3:0]   issue_slot,
  output logic [8:0]   issue_step,
  output logic [7:0]   issue_pm_row,
  output logic [15:0]  issue_sample,
  output logic [15:0]  issue_start_ph,
  output logic [15:0]  issue_start_f,
  output logic         issue_set,
  output logic         issue_arm,
  output logic         issue_readout,
  output logic         issue_ptr_set,
  output logic [8:0]   issue_tb_step,
  output logic [7:0]   issue_tb_row,
  output logic         issue_handover,

  // WINDOW HAND-OVER
  input  logic         handover_valid,
  input  logic [15:0]  handover_ph,
  input  logic [15:0]  handover_f,

  // PATH MEMORY, BANK b AT [9b +: 9] AND [4b +: 4]
  input  logic [11:0]  tb_busy,
  input  logic [3:0]   dw_valid,
  input  logic [15:0]  dw_slot,
  input  logic [35:0]  dw_step,
  input  logic [35:0]  dw_data,
  input  logic [3:0]   dw_early_valid,
  input  logic [15:0]  dw_early_slot,

  // DECISION OUTPUT
  input  logic [3:0]   drain_window,          // oldest window not fully drained, modulo 16
  input  logic [6:0]   drain_row,             // its next body row to read
  output logic [3:0]   next_window,           // next window to start, modulo 16
  output logic         window_start,
  output logic [3:0]   window_start_slot,

  // INPUT BUFFERS, BUFFER s AT [64s +: 64] AND [7s +: 7]
  output logic [11:0]  buffer_wr_en,
  output logic [83:0]  buffer_wr_addr,
  output logic [767:0] buffer_wr_mask,
  output logic [767:0] buffer_wr_data,
  output logic [11:0]  trellis_rd_en,
  output logic [6:0]   trellis_rd_addr,
  input  logic [767:0] buffer_rd_data
);

  localparam int SLOTS = psp_pkg::NUM_SLOTS;
  localparam int REGION = 85;

  // CONFIGURATION, DERIVED
  // Sizes are static while cfg_run is set, so these registers only follow the fields.
  logic [6:0] rows_lead;       // L/4
  logic [6:0] rows_body;       // B/4
  logic [6:0] rows_overlap;    // (L+T)/4
  logic [6:0] rows_body_less_one;
  logic [8:0] step_last;       // W-1
  logic [9:0] lead_less_one;   // L-1
  logic [9:0] arm_limit;       // L+B-1, last checkpoint that arms
  logic [9:0] check_limit;     // L+B+47, last checkpoint
  logic [9:0] projection;      // B-H-1
  logic [1:0] running;         // cfg_run, late enough for the registers below to follow the sizes

  always_ff @(posedge clk) begin
    rows_lead <= cfg_lead_in[8:2];
    rows_body <= cfg_body[8:2];
    rows_overlap <= cfg_lead_in[8:2] + cfg_tail[8:2];
    rows_body_less_one <= cfg_body[8:2] - 7'd1;
    step_last <= 9'(cfg_lead_in + cfg_body + cfg_tail - 10'd1);
    lead_less_one <= cfg_lead_in - 10'd1;
    arm_limit <= cfg_lead_in + cfg_body - 10'd1;
    check_limit <= cfg_lead_in + cfg_body + 10'd47;
    projection <= cfg_body - 10'(psp_pkg::HANDOVER_STEP + 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 2'b00;
    end else begin
      running <= {running[0], cfg_run};
    end
  end

  // PER-SLOT WINDOW STATE
  logic [SLOTS-1:0]      slot_live;     // a window has started and not issued its last step
  logic [3:0]            slot_window [SLOTS];
  logic [8:0]            slot_step [SLOTS];
  logic [4:0]            slot_check [SLOTS];    // index j of the next checkpoint
  logic [6:0]            slot_offset [SLOTS];   // step modulo 85

  logic [3:0]            next_slot;
  logic                  start_ready;
  logic [15:0]           start_ph;
  logic [15:0]           start_f;

  // STREAM POSITION
  // The next beat to take is row pos_row of window pos_window (modulo 16), whose slot is
  // marked in pos_onehot.
  // The rows and flags of that beat and of the one after it are kept in registers, so that
  // smp_ready sees only look-ups and compares.
  logic [3:0]            pos_window;
  logic [SLOTS-1:0]      pos_onehot;
  logic [SLOTS-1:0]      prev_onehot;
  logic [SLOTS-1:0]      next_onehot;
  logic                  pos_later;          // past window 0, so a second window may share the beat
  logic                  pos_last;           // row B/4-1, after which the next window opens
  logic [6:0]            pos_row;
  logic [6:0]            pos_row_second;     // the row in the window before, B/4 + pos_row
  logic [6:0]            row_next;
  logic [6:0]            row_next_second;
  logic                  body_cur;           // pos_row is a body row
  logic                  body_next;          // row_next is a body row
  logic                  second_cur;         // the window before takes this beat too
  logic                  second_next;        // and the beat after it, in the same windows
  logic                  take;

  assign prev_onehot = {pos_onehot[0], pos_onehot[SLOTS-1:1]};
  assign next_onehot = {pos_onehot[SLOTS-2:0], pos_onehot[SLOTS-1]};
  assign take = smp_valid & smp_ready;

  always_ff @(posedge clk) begin
    if (rst || !running[1]) begin
      pos_window <= 4'd0;
      pos_onehot <= SLOTS'(1);
      pos_later <= 1'b0;
      pos_last <= 1'b0;
      pos_row <= 7'd0;
      pos_row_second <= rows_body;
      row_next <= 7'd1;
      row_next_second <= rows_body + 7'd1;
      body_cur <= (rows_lead == 7'd0);
      body_next <= (rows_lead <= 7'd1);
      second_cur <= 1'b0;
      second_next <= 1'b0;
    end else if (take) begin
      if (pos_last) begin
        pos_window <= pos_window + 4'd1;
        pos_onehot <= next_onehot;
        pos_later <= 1'b1;
        pos_last <= 1'b0;
        pos_row <= 7'd0;
        pos_row_second <= rows_body;
        row_next <= 7'd1;
        row_next_second <= rows_body + 7'd1;
        body_cur <= (rows_lead == 7'd0);
        body_next <= (rows_lead <= 7'd1);
        second_cur <= 1'b1;
        second_next <= 1'b1;
      end else begin
        pos_last <= (row_next == rows_body_less_one);
        pos_row <= row_next;
        pos_row_second <= row_next_second;
        row_next <= row_next + 7'd1;
        row_next_second <= row_next_second + 7'd1;
        body_cur <= body_next;
        body_next <= ({1'b0, row_next} + 8'd1 >= {1'b0, rows_lead});
        second_cur <= second_next;
        second_next <= pos_later & (row_next + 7'd1 < rows_overlap);
      end
    end
  end

  // ROW RELEASE
  // A row is free for window w once window w-12 has read it (lead-in and tail rows) or
  // drained it (body rows). Window numbers are kept modulo 16: the next window to start
  // lies within [w-13, w+2] and the drained window within [w-14, w], so the differences
  // below are never ambiguous. Windows -12 to -1 count as read and drained.
  function automatic logic row_free(
    input logic [3:0] old_window,
    input logic [6:0] row,
    input logic       body,
    input logic [3:0] started_before,
    input logic [3:0] drained_window,
    input logic [6:0] drained_row,
    input logic       live,
    input logic [3:0] live_window,
    input logic [6:0] consumed
  );
    logic [3:0] start_gap;
    logic [3:0] drain_gap;
    logic       started;
    logic       read;
    logic       drained;
    start_gap = started_before - old_window;
    drain_gap = drained_window - old_window;
    started = (start_gap != 4'd0) && (start_gap != 4'd15);
    read = started && (!live || (live_window != old_window) || (consumed > row));
    drained = ((drain_gap != 4'd0) && (drain_gap < 4'd14)) || ((drain_gap == 4'd0) && (drained_row > row));
    return body ? drained : read;
  endfunction

  // state of the slots around the stream position
  logic       live_prev, live_cur, live_next;
  logic [3:0] window_prev, window_cur, window_after;
  logic [6:0] consumed_prev, consumed_cur, consumed_next;

  always_comb begin
    live_prev = 1'b0;
    live_cur = 1'b0;
    live_next = 1'b0;
    window_prev = '0;
    window_cur = '0;
    window_after = '0;
    consumed_prev = '0;
    consumed_cur = '0;
    consumed_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      live_prev |= prev_onehot[s] & slot_live[s];
      live_cur |= pos_onehot[s] & slot_live[s];
      live_next |= next_onehot[s] & slot_live[s];
      window_prev |= {4{prev_onehot[s]}} & slot_window[s];
      window_cur |= {4{pos_onehot[s]}} & slot_window[s];
      window_after |= {4{next_onehot[s]}} & slot_window[s];
      consumed_prev |= {7{prev_onehot[s]}} & slot_step[s][8:2];
      consumed_cur |= {7{pos_onehot[s]}} & slot_step[s][8:2];
      consumed_next |= {7{next_onehot[s]}} & slot_step[s][8:2];
    end
  end

  // decision writes in the next cycle, by buffer
  logic [SLOTS-1:0] early_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      early_hit[s] = dw_early_valid[s % 4] & (dw_early_slot[4 * (s % 4) +: 4] == 4'(s));
    end
  end

  // beat at the position
  logic free_cur_first;
  logic free_cur_second;
  logic ok_cur;

  assign free_cur_first = row_free(pos_window + 4'd4, pos_row, body_cur,
                                   next_window, drain_window, drain_row,
                                   live_cur, window_cur, consumed_cur);
  assign free_cur_second = row_free(pos_window + 4'd3, pos_row_second, !body_cur,
                                    next_window, drain_window, drain_row,
                                    live_prev, window_prev, consumed_prev);

  assign ok_cur = free_cur_first & (!second_cur | free_cur_second)
                  & !(|(early_hit & (pos_onehot | (prev_onehot & {SLOTS{second_cur}}))));

  // beat after it, for a cycle in which the current one is taken
  logic [3:0]       next_first_old;
  logic [6:0]       next_first_row;
  logic             next_first_body;
  logic             next_first_live;
  logic [3:0]       next_first_window;
  logic [6:0]       next_first_consumed;
  logic [SLOTS-1:0] next_first_onehot;
  logic [3:0]       next_second_old;
  logic [6:0]       next_second_row;
  logic             next_second_body;
  logic             next_second_live;
  logic [3:0]       next_second_window;
  logic [6:0]       next_second_consumed;
  logic [SLOTS-1:0] next_second_onehot;
  logic             next_second_valid;
  logic             free_next_first;
  logic             free_next_second;
  logic             ok_next;

  always_comb begin
    if (pos_last) begin
      next_first_old = pos_window + 4'd5;
      next_first_row = 7'd0;
      next_first_body = (rows_lead == 7'd0);
      next_first_live = live_next;
      next_first_window = window_after;
      next_first_consumed = consumed_next;
      next_first_onehot = next_onehot;
      next_second_old = pos_window + 4'd4;
      next_second_row = rows_body;
      next_second_body = (rows_lead != 7'd0);
      next_second_live = live_cur;
      next_second_window = window_cur;
      next_second_consumed = consumed_cur;
      next_second_onehot = pos_onehot;
      next_second_valid = 1'b1;
    end else begin
      next_first_old = pos_window + 4'd4;
      next_first_row = row_next;
      next_first_body = body_next;
      next_first_live = live_cur;
      next_first_window = window_cur;
      next_first_consumed = consumed_cur;
      next_first_onehot = pos_onehot;
      next_second_old = pos_window + 4'd3;
      next_second_row = row_next_second;
      next_second_body = !body_next;
      next_second_live = live_prev;
      next_second_window = window_prev;
      next_second_consumed = consumed_prev;
      next_second_onehot = prev_onehot;
      next_second_valid = second_next;
    end
  end

  assign free_next_first = row_free(next_first_old, next_first_row, next_first_body,
                                    next_window, drain_window, drain_row,
                                    next_first_live, next_first_window, next_first_consumed);
  assign free_next_second = row_free(next_second_old, next_second_row, next_second_body,
                                     next_window, drain_window, drain_row,
                                     next_second_live, next_second_window, next_second_consumed);

  assign ok_next = free_next_first & (!next_second_valid | free_next_second)
                   & !(|(early_hit & (next_first_onehot | (next_second_onehot & {SLOTS{next_second_valid}}))));

  // READY
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= running[1] & (take ? ok_next : ok_cur);
    end
  end

  // The idle event has no reset, so an idle cycle just before an MBIST hold still counts.
  always_ff @(posedge clk) begin
    input_idle <= smp_ready & !smp_valid;
  end

  // SAMPLE WRITE
  // A taken beat is written in the next cycle. smp_ready already excluded a decision write
  // to either of its buffers in that cycle.
  logic [SLOTS-1:0] write_first;
  logic [SLOTS-1:0] write_second;
  logic [6:0]       write_first_row;
  logic [6:0]       write_second_row;
  logic [63:0]      write_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_first <= '0;
      write_second <= '0;
    end else begin
      write_first <= pos_onehot & {SLOTS{take}};
      write_second <= prev_onehot & {SLOTS{take & second_cur}};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_first_row <= pos_row;
      write_second_row <= pos_row_second;
      write_beat <= smp_data;
    end
  end

  // rows written: the position one cycle late
  logic [3:0] landed_window;
  logic [6:0] landed_row;
  logic [7:0] landed_span;    // rows written of the window before

  always_ff @(posedge clk) begin
    if (rst) begin
      landed_window <= 4'd0;
      landed_row <= 7'd0;
      landed_span <= 8'd0;
    end else begin
      landed_window <= pos_window;
      landed_row <= pos_row;
      landed_span <= {1'b0, rows_body} + {1'b0, pos_row};   // B/4 + pos_row may pass 127
    end
  end

  // DECISION WRITE
  // Decisions reach the macros one cycle after the path memory presents them, the cycle
  // for which dw_early_* held smp_ready low.
  logic [SLOTS-1:0] decision_hit;
  logic [6:0]       decision_row [4];
  logic [1:0]       decision_lane [4];
  logic [8:0]       decision_data [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        decision_hit[s] <= 1'b0;
      end else begin
        decision_hit[s] <= dw_valid[s % 4] & (dw_slot[4 * (s % 4) +: 4] == 4'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      decision_row[b] <= dw_step[9 * b + 2 +: 7];
      decision_lane[b] <= dw_step[9 * b +: 2];
      decision_data[b] <= dw_data[9 * b +: 9];
    end
  end

  // BUFFER WRITE PORTS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      buffer_wr_en[s] = decision_hit[s] | write_first[s] | write_second[s];
      if (decision_hit[s]) begin
        buffer_wr_addr[7 * s +: 7] = decision_row[s % 4];
        for (int lane = 0; lane < 4; lane++) begin
          buffer_wr_mask[64 * s + 16 * lane +: 16] = {7'd0, {9{decision_lane[s % 4] == 2'(lane)}}};
        end
        buffer_wr_data[64 * s +: 64] = {4{7'd0, decision_data[s % 4]}};
      end else begin
        buffer_wr_addr[7 * s +: 7] = write_second[s] ? write_second_row : write_first_row;
        buffer_wr_mask[64 * s +: 64] = {64{1'b1}};
        buffer_wr_data[64 * s +: 64] = write_beat;
      end
    end
  end

  // ISSUE COUNTERS
  // Slot s issues when slot_count is s. Its step is decided four cycles earlier, so that the
  // sample read, the group register of the read chain and the sample register fit between.
  logic [3:0]       decide_slot;
  logic [SLOTS-1:0] decide_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 4'd0;
      decide_slot <= 4'd4;
      decide_onehot <= SLOTS'(1 << 4);
    end else begin
      slot_count <= (slot_count == 4'(SLOTS - 1)) ? 4'd0 : slot_count + 4'd1;
      decide_slot <= (decide_slot == 4'(SLOTS - 1)) ? 4'd0 : decide_slot + 4'd1;
      decide_onehot <= {decide_onehot[SLOTS-2:0], decide_onehot[SLOTS-1]};
    end
  end

  // DECIDE
  // Row y of window w is written when the position has passed it, with the position taken
  // one cycle late so that the write has reached the macro before the read.
  function automatic logic row_written(
    input logic [3:0] window,
    input logic [6:0] row,
    input logic [3:0] landed_in,
    input logic [6:0] landed_rows,
    input logic [7:0] landed_before
  );
    logic [3:0] gap;
    gap = landed_in - window;
    return ((gap >= 4'd2) && (gap != 4'd15))
           || ((gap == 4'd1) && ({1'b0, row} < landed_before))
           || ((gap == 4'd0) && (row < landed_rows));
  endfunction

  logic       fetch_live;
  logic [3:0] fetch_window;
  logic [8:0] fetch_step;
  logic [4:0] fetch_check;
  logic [6:0] fetch_offset;
  logic       fetch_busy;
  logic       go_step;
  logic       go_start;
  logic       go;
  logic [8:0] step_now;
  logic [6:0] offset_now;

  always_comb begin
    fetch_live = 1'b0;
    fetch_window = '0;
    fetch_step = '0;
    fetch_check = '0;
    fetch_offset = '0;
    fetch_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      fetch_live |= decide_onehot[s] & slot_live[s];
      fetch_window |= {4{decide_onehot[s]}} & slot_window[s];
      fetch_step |= {9{decide_onehot[s]}} & slot_step[s];
      fetch_check |= {5{decide_onehot[s]}} & slot_check[s];
      fetch_offset |= {7{decide_onehot[s]}} & slot_offset[s];
      fetch_busy |= decide_onehot[s] & tb_busy[s];
    end
  end

  assign go_step = fetch_live
                   & row_written(fetch_window, fetch_step[8:2], landed_window, landed_row, landed_span);
  assign go_start = !fetch_live & (next_slot == decide_slot) & start_ready & !fetch_busy
                    & row_written(next_window, 7'd0, landed_window, landed_row, landed_span);
  assign go = go_step | go_start;
  assign step_now = go_start ? 9'd0 : fetch_step;
  assign offset_now = go_start ? 7'd0 : fetch_offset;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_live[s] <= 1'b0;
      end else if (decide_onehot[s] && go) begin
        slot_live[s] <= (step_now != step_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (decide_onehot[s] && go) begin
        slot_step[s] <= step_now + 9'd1;
        slot_offset[s] <= (offset_now == 7'(REGION - 1)) ? 7'd0 : offset_now + 7'd1;
      end
      if (decide_onehot[s] && go_start) begin
        slot_window[s] <= next_window;
      end
    end
  end

  // window starts, in stream order
  always_ff @(posedge clk) begin
    if (rst) begin
      next_window <= 4'd0;
      next_slot <= 4'd0;
      window_start <= 1'b0;
      window_start_slot <= 4'd0;
    end else begin
      window_start <= go_start;
      window_start_slot <= decide_slot;
      if (go_start) begin
        next_window <= next_window + 4'd1;
        next_slot <= (next_slot == 4'(SLOTS - 1)) ? 4'd0 : next_slot + 4'd1;
      end
    end
  end

  logic             decided_valid;
  logic             decided_first;
  logic [3:0]       decided_slot;
  logic [8:0]       decided_step;
  logic [4:0]       decided_check;
  logic [6:0]       decided_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_valid <= 1'b0;
      trellis_rd_en <= '0;
    end else begin
      decided_valid <= go;
      trellis_rd_en <= decide_onehot & {SLOTS{go}};
    end
  end

  always_ff @(posedge clk) begin
    decided_first <= go_start;
    decided_slot <= decide_slot;
    decided_step <= step_now;
    decided_check <= go_start ? 5'd1 : fetch_check;
    decided_offset <= offset_now;
    trellis_rd_addr <= step_now[8:2];
  end

  // CHECKPOINTS
  // Checkpoint j lies at step L+24j-1 while that is at most L+B+47. It arms pointer set
  // j mod 2 while j <= B/24 and, from j = 3, reads out checkpoint j-2.
  logic [9:0] check_step;
  logic       at_check;
  logic [7:0] region_base;
  logic [6:0] back_offset;

  assign check_step = lead_less_one + {decided_check, 4'd0} + {1'b0, decided_check, 3'd0};
  assign at_check = decided_valid & ({1'b0, decided_step} == check_step);
  assign back_offset = (decided_offset >= 7'd48) ? decided_offset - 7'd48 : decided_offset + 7'(REGION - 48);

  always_comb begin
    if (decided_slot >= 4'd8) begin
      region_base = 8'(2 * REGION);
    end else if (decided_slot >= 4'd4) begin
      region_base = 8'(REGION);
    end else begin
      region_base = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (decided_valid && (decided_slot == 4'(s))) begin
        slot_check[s] <= decided_check + {4'd0, at_check};
      end
    end
  end

  // STEP PIPE
  logic [3:1]       pipe_valid;
  logic [3:1]       pipe_first;
  logic [3:1][3:0]  pipe_slot;
  logic [3:1][8:0]  pipe_step;
  logic [3:2][7:0]  pipe_pm_row;
  logic [3:2]       pipe_arm;
  logic [3:2]       pipe_readout;
  logic [3:2]       pipe_ptr_set;
  logic [3:2][7:0]  pipe_tb_row;
  logic [3:2]       pipe_handover;
  logic [SLOTS-1:0] chain_select;

  assign pipe_valid[1] = decided_valid;
  assign pipe_first[1] = decided_first;
  assign pipe_slot[1] = decided_slot;
  assign pipe_step[1] = decided_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid[3:2] <= '0;
      issue_valid <= 1'b0;
      chain_select <= '0;
    end else begin
      pipe_valid[3:2] <= pipe_valid[2:1];
      issue_valid <= pipe_valid[3];
      chain_select <= trellis_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    pipe_first[3:2] <= pipe_first[2:1];
    pipe_slot[3:2] <= pipe_slot[2:1];
    pipe_step[3:2] <= pipe_step[2:1];
    pipe_pm_row[2] <= region_base + {1'b0, decided_offset};
    pipe_pm_row[3] <= pipe_pm_row[2];
    pipe_arm[2] <= at_check & (check_step <= arm_limit);
    pipe_arm[3] <= pipe_arm[2];
    pipe_readout[2] <= at_check & (decided_check >= 5'd3) & (check_step <= check_limit);
    pipe_readout[3] <= pipe_readout[2];
    pipe_ptr_set[2] <= decided_check[0];
    pipe_ptr_set[3] <= pipe_ptr_set[2];
    pipe_tb_row[2] <= region_base + {1'b0, back_offset};
    pipe_tb_row[3] <= pipe_tb_row[2];
    pipe_handover[2] <= (decided_step == 9'(psp_pkg::HANDOVER_STEP));
    pipe_handover[3] <= pipe_handover[2];
  end

  // TRELLIS READ CHAIN
  logic [63:0] chain_bus;

  buffer_read_chain #(
    .WIDTH(64)
  ) u_read_chain (
    .clk(clk),
    .select(chain_select),
    .data(buffer_rd_data),
    .bus(chain_bus)
  );

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    issue_first <= pipe_first[3];
    issue_slot <= pipe_slot[3];
    issue_step <= pipe_step[3];
    issue_pm_row <= pipe_pm_row[3];
    issue_sample <= chain_bus[16 * pipe_step[3][1:0] +: 16];
    issue_set <= cfg_set;
    issue_arm <= pipe_arm[3];
    issue_readout <= pipe_readout[3];
    issue_ptr_set <= pipe_ptr_set[3];
    issue_tb_step <= pipe_step[3] - 9'd48;
    issue_tb_row <= pipe_tb_row[3];
    issue_handover <= pipe_handover[3];
  end

  // The start state is held from the decision until the step issues: the next hand-over
  // comes 32 steps after the start at the earliest.
  assign issue_start_ph = start_ph;
  assign issue_start_f = start_f;

  // START PROJECTION
  // start_ph = ph + start_f (B-33) modulo 2^16, by shift and add, most significant bit first.
  logic        project_busy;
  logic [3:0]  project_count;
  logic [9:0]  project_factor;
  logic [15:0] project_ph;
  logic [15:0] project_f;
  logic [15:0] project_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      project_busy <= 1'b0;
      start_ready <= 1'b1;
      start_ph <= 16'd0;
      start_f <= 16'd0;
    end else begin
      if (go_start) begin
        start_ready <= 1'b0;
      end
      if (handover_valid) begin
        project_busy <= 1'b1;
      end else if (project_busy && (project_count == 4'd0)) begin
        project_busy <= 1'b0;
        start_ready <= 1'b1;
        start_ph <= project_ph + project_sum;
        start_f <= project_f;
      end
    end
  end

  // The start frequency is averaged over windows, since one survivor's frequency 32 steps into
  // its window still carries the pull-in and the loop noise.
  logic signed [16:0] average_step;

  assign average_step = ($signed({handover_f[15], handover_f}) - $signed({start_f[15], start_f})) >>> 3;

  always_ff @(posedge clk) begin
    if (handover_valid) begin
      project_count <= 4'd10;
      project_factor <= projection;
      project_ph <= handover_ph;
      project_f <= start_f + average_step[15:0];
      project_sum <= 16'd0;
    end else if (project_busy && (project_count != 4'd0)) begin
      project_count <= project_count - 4'd1;
      project_factor <= {project_factor[8:0], 1'b0};
      project_sum <= {project_sum[14:0], 1'b0} + (project_factor[9] ? project_f : 16'd0);
    end
  end

endmodule
