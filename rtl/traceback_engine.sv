// Traceback of one path-memory bank, from checkpoint requests to decision writes.
module traceback_engine #(
  parameter int NUM_SURVIVORS = 8,
  parameter int BANK = 0,
  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS),
  localparam int F = P + 9,
  localparam int ROW_BITS = NUM_SURVIVORS * F
) (
  input  logic                clk,
  input  logic                rst,

  // REQUESTS OF THIS BANK
  input  logic                request_valid,
  input  logic [1:0]          request_group,  // slot / 4
  input  logic [8:0]          request_step,
  input  logic [7:0]          request_row,
  input  logic [P-1:0]        request_survivor,

  // BANK PORT
  input  logic                bank_write,    // a path-memory write owns the port this cycle
  output logic                read_valid,
  output logic [7:0]          read_row,
  input  logic [ROW_BITS-1:0] read_data,     // macro outputs, two cycles after the read is issued

  // DECISIONS
  output logic                dw_early_valid,
  output logic [3:0]          dw_early_slot,
  output logic                dw_valid,
  output logic [3:0]          dw_slot,
  output logic [8:0]          dw_step,
  output logic [8:0]          dw_data,
  output logic                done_valid,
  output logic [3:0]          done_slot,
  output logic [8:0]          done_step
);

  localparam int ENTRY_BITS = 2 + 9 + 8 + P;
  localparam int DEPTH = 24;
  localparam int REGION = 85;

  // Two entries and the active request hold one request for each slot of the bank.
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;
  logic [ENTRY_BITS-1:0] incoming;
  logic                  head_valid;
  logic                  tail_valid;
  logic                  push;
  logic                  pop;
  logic [1:0]            head_group;
  logic [8:0]            head_step;
  logic [7:0]            head_row;
  logic [P-1:0]          head_survivor;

  logic                  active;
  logic [4:0]            count;
  logic [1:0]            group;        // slot / 4 of the active request
  logic [8:0]            checkpoint;
  logic [P-1:0]          survivor;
  logic [7:0]            row;
  logic [7:0]            region_base;
  logic                  issue;

  logic [2:0]            tag_valid;
  logic [2:0]            tag_first;
  logic [2:0]            tag_last;
  logic [1:0]            tag_group [3];
  logic [ROW_BITS-1:0]   row_data;
  logic [P-1:0]          trace;        // survivor of the row in the last stage
  logic [F-1:0]          field;

  // REQUEST QUEUE
  assign push = request_valid;
  assign pop = ~active & head_valid;
  assign incoming = {request_group, request_step, request_row, request_survivor};
  assign {head_group, head_step, head_row, head_survivor} = head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else begin
      head_valid <= head_valid | push;
      tail_valid <= tail_valid | (head_valid & push);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid) begin
      head <= tail;
    end else if (push && (pop || !head_valid)) begin
      head <= incoming;
    end
    if (push && (pop ? tail_valid : head_valid)) begin
      tail <= incoming;
    end
  end

  // ISSUE
  // A read goes out in every cycle in which the bank is not written, from the checkpoint row
  // downwards, wrapping inside the slot's region.
  assign read_valid = active;
  assign read_row = row;
  assign issue = active & ~bank_write;

  always_comb begin
    case (group)
      2'd1:    region_base = 8'(REGION);
      2'd2:    region_base = 8'(2 * REGION);
      default: region_base = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (pop) begin
      active <= 1'b1;
    end else if (issue && (count == 5'(DEPTH - 1))) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      count <= 5'd0;
      group <= head_group;
      checkpoint <= head_step;
      survivor <= head_survivor;
      row <= head_row;
    end else if (issue) begin
      count <= count + 5'd1;
      row <= (row == region_base) ? region_base + 8'(REGION - 1) : row - 8'd1;
    end
  end

  // READ PIPE
  // The first row takes the survivor and checkpoint from the active request two and three
  // cycles after its read. A request stays active for at least 24 cycles, so both are still held.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[1:0], count == 5'd0};
    tag_last <= {tag_last[1:0], count == 5'(DEPTH - 1)};
    tag_group[0] <= group;
    tag_group[1] <= tag_group[0];
    tag_group[2] <= tag_group[1];
    if (tag_valid[1]) begin
      row_data <= read_data;
    end
  end

  // PARENT CHAIN
  // The first row of a request finds the request's survivor loaded a cycle ahead.
  assign field = row_data[F * trace +: F];

  always_ff @(posedge clk) begin
    if (tag_valid[1] && tag_first[1]) begin
      trace <= survivor;
    end else if (tag_valid[2]) begin
      trace <= field[P-1:0];
    end
  end

  assign dw_early_valid = tag_valid[2];
  assign dw_early_slot = {tag_group[2], 2'(BANK)};

  always_ff @(posedge clk) begin
    if (rst) begin
      dw_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      dw_valid <= tag_valid[2];
      done_valid <= tag_valid[2] & tag_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      dw_slot <= dw_early_slot;
      dw_step <= tag_first[2] ? checkpoint : dw_step - 9'd1;
      dw_data <= field[F-1:P];
    end
    if (tag_valid[2] && tag_first[2]) begin
      done_step <= checkpoint;
    end
  end

  assign done_slot = dw_slot;

  // CHECKS
  // A slot has one traceback outstanding at most, so three slots never overflow the queue. The
  // check is armed once rst has been high, since the first edges come before the reset
  // synchronizer, and a two-state start can leave rst low until then.
`ifndef SYNTHESIS
  bit queue_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      queue_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !queue_reset_seen) !(push && tail_valid && !pop));
`endif

endmodule
