// Drains decided body rows in stream order to dec_*, aligns window seams and keeps the counters.
module decision_output (
  input  logic         clk,
  input  logic         rst,                   // datapath reset, held during MBIST
  input  logic         counter_rst,           // clk-domain reset alone

  // CONFIGURATION
  input  logic [9:0]   cfg_lead_in,
  input  logic [9:0]   cfg_body,

  // ISSUE AND WINDOW STATE
  input  logic [3:0]   slot_count,
  input  logic [3:0]   next_window,           // next window to start, modulo 16
  input  logic         window_start,
  input  logic [3:0]   window_start_slot,

  // TRACEBACKS ENDED, BANK b AT [4b +: 4] AND [9b +: 9]
  input  logic [3:0]   tb_done_valid,
  input  logic [15:0]  tb_done_slot,
  input  logic [35:0]  tb_done_step,

  // DRAIN POSITION
  output logic [3:0]   drain_window,          // oldest window not fully drained, modulo 16
  output logic [6:0]   drain_row,             // its next body row to read

  // INPUT BUFFERS, BUFFER s AT [64s +: 64]
  output logic [11:0]  output_rd_en,
  output logic [6:0]   output_rd_addr,
  input  logic [767:0] buffer_rd_data,

  // DECISION STREAM
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [35:0]  dec_data,

  // COUNTERS
  input  logic         input_idle,
  input  logic         snapshot_take,
  output logic [31:0]  cnt_windows,
  output logic [31:0]  cnt_symbols,
  output logic [31:0]  cnt_idle,
  output logic [31:0]  cnt_stall
);

  localparam int SLOTS = psp_pkg::NUM_SLOTS;
  localparam int DEPTH = 8;           // rows held or in flight between the read and dec_data
  localparam int READ_LATENCY = 4;    // read register to the row at the seam alignment

  // CONFIGURATION, DERIVED
  logic [6:0] row_first;   // L/4
  logic [6:0] row_last;    // (L+B)/4 - 1

  always_ff @(posedge clk) begin
    row_first <= cfg_lead_in[8:2];
    row_last <= cfg_lead_in[8:2] + cfg_body[8:2] - 7'd1;
  end

  // COMPLETE ROWS
  // done_rows[s] is the first row not yet decided in the newest window of slot s.
  // The drained window is complete as a whole once the next window of its slot has
  // started, because a slot starts a window only with its traceback queue empty.
  logic [6:0]       done_rows [SLOTS];
  logic [3:0]       drain_slot;
  logic [SLOTS-1:0] drain_onehot;
  logic [6:0]       drain_done_rows;
  logic [3:0]       start_gap;
  logic             row_complete;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst || (window_start && (window_start_slot == 4'(s)))) begin
        done_rows[s] <= 7'd0;
      end else if (tb_done_valid[s % 4] && (tb_done_slot[4 * (s % 4) +: 4] == 4'(s))) begin
        done_rows[s] <= tb_done_step[9 * (s % 4) + 2 +: 7] + 7'd1;
      end
    end
  end

  always_comb begin
    drain_done_rows = '0;
    for (int s = 0; s < SLOTS; s++) begin
      drain_done_rows |= {7{drain_onehot[s]}} & done_rows[s];
    end
  end

  assign start_gap = next_window - drain_window;
  assign row_complete = (start_gap != 4'd0)
                        && ((start_gap >= 4'd13) || (drain_done_rows > drain_row));

  // READ
  // The trellis reads buffer s with slot_count == s+9 at the macro pins, so the read
  // register avoids the buffer that the sequencer decides for in this cycle.
  logic [3:0] trellis_slot;
  logic       pending_full;
  logic [3:0] pending;
  logic       pop;
  logic       read;
  logic       read_first;
  logic       read_last;

  assign trellis_slot = (slot_count >= 4'd8) ? slot_count - 4'd8 : slot_count + 4'd4;
  assign pending_full = (pending == 4'(DEPTH));
  assign read = row_complete & !pending_full & (trellis_slot != drain_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_window <= 4'd0;
      drain_slot <= 4'd0;
      drain_onehot <= SLOTS'(1);
      drain_row <= 7'd0;
    end else if (read) begin
      if (drain_row == row_last) begin
        drain_window <= drain_window + 4'd1;
        drain_slot <= (drain_slot == 4'(SLOTS - 1)) ? 4'd0 : drain_slot + 4'd1;
        drain_onehot <= {drain_onehot[SLOTS-2:0], drain_onehot[SLOTS-1]};
        drain_row <= row_first;
      end else begin
        drain_row <= drain_row + 7'd1;
      end
    end else if (start_gap == 4'd0) begin
      drain_row <= row_first;
    end
  end

  assign read_first = (drain_row == row_first);
  assign read_last = (drain_row == row_last);

  logic [SLOTS-1:0] output_rd_en_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_rd_en <= '0;
      output_rd_en_late <= '0;
    end else begin
      output_rd_en <= drain_onehot & {SLOTS{read}};
      output_rd_en_late <= output_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    output_rd_addr <= drain_row;
  end

  // rows read or held, against the DEPTH places of the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
    end else begin
      pending <= pending + {3'd0, read} - {3'd0, pop};
    end
  end

  // READ PIPE
  // Index i of a tag is valid i cycles after the read register is loaded.
  logic [READ_LATENCY:1]  tag_valid;
  logic [READ_LATENCY:1]  tag_first;
  logic [READ_LATENCY:1]  tag_last;
  logic [SLOTS-1:0]        chain_select;
  logic [SLOTS*36-1:0]     chain_in;
  logic [35:0]             chain_bus;
  logic [35:0]             raw_row;

  assign tag_valid[1] = |output_rd_en;
  assign chain_select = output_rd_en_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[READ_LATENCY:2] <= '0;
    end else begin
      tag_valid[READ_LATENCY:2] <= tag_valid[READ_LATENCY-1:1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[READ_LATENCY-1:1], read_first};
    tag_last <= {tag_last[READ_LATENCY-1:1], read_last};
  end

  // decision lanes only: bits [16i+8:16i] of each row
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        chain_in[36 * s + 9 * lane +: 9] = buffer_rd_data[64 * s + 16 * lane +: 9];
      end
    end
  end

  buffer_read_chain #(
    .WIDTH(36)
  ) u_read_chain (
    .clk(clk),
    .select(chain_select),
    .data(chain_in),
    .bus(chain_bus)
  );

  always_ff @(posedge clk) begin
    raw_row <= chain_bus;
  end

  // SEAM ALIGNMENT
  // q = ((P_last - P_first + 16) mod 128) / 32, found at the first row of each window after
  // window 0 and applied to every decision of that window.
  logic       seam_seen;            // a window has been aligned since the reset
  logic [1:0] quadrant;
  logic [6:0] phase_last;
  logic [6:0] phase_gap;
  logic [1:0] quadrant_now;
  logic [35:0] aligned_row;

  assign phase_gap = phase_last - raw_row[8:2] + 7'd16;
  assign quadrant_now = !tag_first[READ_LATENCY] ? quadrant
                        : (seam_seen ? phase_gap[6:5] : 2'd0);

  // symbol times j^(-q): j maps {s1, s0} to {s0, not s1}
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] symbol;
      logic [6:0] phase;
      symbol = raw_row[9 * lane +: 2];
      phase = raw_row[9 * lane + 2 +: 7];
      case (quadrant_now)
        2'd1:    aligned_row[9 * lane +: 2] = {!symbol[0], symbol[1]};
        2'd2:    aligned_row[9 * lane +: 2] = {!symbol[1], !symbol[0]};
        2'd3:    aligned_row[9 * lane +: 2] = {symbol[0], !symbol[1]};
        default: aligned_row[9 * lane +: 2] = symbol;
      endcase
      aligned_row[9 * lane + 2 +: 7] = {phase[6:5] + quadrant_now, phase[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seam_seen <= 1'b0;
      quadrant <= 2'd0;
      phase_last <= 7'd0;
    end else if (tag_valid[READ_LATENCY]) begin
      quadrant <= quadrant_now;
      if (tag_last[READ_LATENCY]) begin
        seam_seen <= 1'b1;
        phase_last <= aligned_row[35:29];
      end
    end
  end

  // QUEUE
  logic [36:0]          queue [DEPTH];   // {last row of a window, aligned row}
  logic [$clog2(DEPTH)-1:0] write_index;
  logic [$clog2(DEPTH)-1:0] read_index;
  logic [3:0]           queue_count;
  logic                 push;
  logic                 load;
  logic                 dec_last;

  assign push = tag_valid[READ_LATENCY];
  assign load = !dec_valid | dec_ready;
  assign pop = load & (queue_count != 4'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_index] <= {tag_last[READ_LATENCY], aligned_row};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= 4'd0;
    end else begin
      write_index <= write_index + {{($clog2(DEPTH)-1){1'b0}}, push};
      read_index <= read_index + {{($clog2(DEPTH)-1){1'b0}}, pop};
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // DECISION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (load) begin
      dec_valid <= (queue_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {dec_last, dec_data} <= queue[read_index];
    end
  end

  // COUNTERS
  // Events are registered first and counted one cycle later. The event registers take the
  // clk-domain reset alone, so a beat sent in the cycle before an MBIST hold still counts.
  logic taken;
  logic taken_last;
  logic stalled;
  logic idle;
  logic [31:0] count_windows;
  logic [31:0] count_symbols;
  logic [31:0] count_idle;
  logic [31:0] count_stall;

  always_ff @(posedge clk) begin
    if (counter_rst) begin
      taken <= 1'b0;
      taken_last <= 1'b0;
      stalled <= 1'b0;
      idle <= 1'b0;
    end else begin
      taken <= dec_valid & dec_ready;
      taken_last <= dec_valid & dec_ready & dec_last;
      stalled <= dec_valid & !dec_ready;
      idle <= input_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_rst) begin
      count_windows <= 32'd0;
      count_symbols <= 32'd0;
      count_idle <= 32'd0;
      count_stall <= 32'd0;
    end else begin
      count_windows <= count_windows + {31'd0, taken_last};
      count_symbols <= count_symbols + {29'd0, taken, 2'd0};
      count_idle <= count_idle + {31'd0, idle};
      count_stall <= count_stall + {31'd0, stalled};
    end
  end

  // SNAPSHOT COPY
  always_ff @(posedge clk) begin
    if (counter_rst) begin
      cnt_windows <= 32'd0;
      cnt_symbols <= 32'd0;
      cnt_idle <= 32'd0;
      cnt_stall <= 32'd0;
    end else if (snapshot_take) begin
      cnt_windows <= count_windows;
      cnt_symbols <= count_symbols;
      cnt_idle <= count_idle;
      cnt_stall <= count_stall;
    end
  end

endmodule
