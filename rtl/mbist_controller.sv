// March C- sequencer for every macro at once, with first-fail capture.
module mbist_controller #(
  parameter int NUM_SURVIVORS = 8,
  localparam int MACROS = psp_pkg::NUM_SLOTS + 4 * psp_pkg::path_macros(NUM_SURVIVORS)
) (
  input  logic                clk,
  input  logic                bist_clk,
  input  logic                rst,

  // RUN
  input  logic                start,
  output logic                busy,
  output logic                done,
  output logic                result_fail,
  output logic [4:0]          result_macro,
  output logic [7:0]          result_addr,
  output logic [5:0]          result_bit,

  // BROADCAST TO THE CHANNELS
  output logic                bist_active,
  output logic                bist_valid,
  output logic                bist_write,
  output logic [7:0]          bist_addr,
  output logic                bist_data,

  // CHANNEL RESULTS
  input  logic [MACROS-1:0]   bist_fail,
  input  logic [MACROS*6-1:0] bist_fail_bit
);

  localparam int GROUP = 4;
  localparam int GROUPS = MACROS / GROUP;    // 12 buffers and four equal banks
  localparam int LAST_ELEMENT = 5;
  localparam int CHANNEL_LATENCY = 4;        // command register to channel result
  localparam int RESULT_LATENCY = CHANNEL_LATENCY + 2;

  logic                        accept;
  logic                        issuing;
  logic [2:0]                  element;
  logic                        second;       // second operation of a two-operation element
  logic [7:0]                  address;
  logic                        two_ops;
  logic                        down;
  logic                        last_address;
  logic                        last_operation;
  logic [2:0]                  drain;

  logic [RESULT_LATENCY-1:0]   read_tag;
  logic [7:0]                  read_addr [RESULT_LATENCY];

  logic [GROUPS-1:0]           group_fail;
  logic [1:0]                  group_member [GROUPS];
  logic [5:0]                  group_bit [GROUPS];
  logic                        first_fail;
  logic [4:0]                  first_macro;
  logic [5:0]                  first_bit;

  // RUN CONTROL
  assign accept = start & ~busy & ~rst;
  assign bist_active = busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      drain <= 3'd0;
    end else begin
      done <= 1'b0;
      if (accept) begin
        busy <= 1'b1;
        issuing <= 1'b1;
      end else if (issuing && last_operation) begin
        issuing <= 1'b0;
        drain <= 3'd0;
      end else if (busy && !issuing) begin
        drain <= drain + 3'd1;
        if (drain == 3'(RESULT_LATENCY)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  assign two_ops = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = (element == 3'(LAST_ELEMENT)) && last_address;

  always_ff @(posedge clk) begin
    if (accept) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (issuing) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= (element == 3'd2) || (element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_valid <= 1'b0;
    end else begin
      bist_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= (element == 3'd0) || second;
    bist_addr <= address;
    bist_data <= ((element == 3'd2) || (element == 3'd4)) ^ second;
  end

  // READ TRACKING
  // The tags run on the free clock with reset, so stale results left in the bist_clk
  // pipes by a run that a reset cut short are never captured.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag <= '0;
    end else begin
      read_tag <= {read_tag[RESULT_LATENCY-2:0], bist_valid & ~bist_write};
    end
  end

  always_ff @(posedge bist_clk) begin
    read_addr[0] <= bist_addr;
    for (int i = 1; i < RESULT_LATENCY; i++) begin
      read_addr[i] <= read_addr[i - 1];
    end
  end

  // FIRST FAIL, GROUPS OF FOUR MACROS
  always_ff @(posedge bist_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_fail[g] <= 1'b0;
      group_member[g] <= 2'd0;
      group_bit[g] <= 6'd0;
      for (int m = GROUP - 1; m >= 0; m--) begin
        if (bist_fail[GROUP * g + m]) begin
          group_fail[g] <= 1'b1;
          group_member[g] <= 2'(m);
          group_bit[g] <= bist_fail_bit[6 * (GROUP * g + m) +: 6];
        end
      end
    end
  end

  // FIRST FAIL, ALL GROUPS
  always_ff @(posedge bist_clk) begin
    first_fail <= 1'b0;
    first_macro <= 5'd0;
    first_bit <= 6'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_fail[g]) begin
        first_fail <= 1'b1;
        first_macro <= {3'(g), group_member[g]};
        first_bit <= group_bit[g];
      end
    end
  end

  // RESULT
  // Cleared by a start only, so that the result survives a reset of the clk domain.
  always_ff @(posedge clk) begin
    if (accept) begin
      result_fail <= 1'b0;
      result_macro <= 5'd0;
      result_addr <= 8'd0;
      result_bit <= 6'd0;
    end else if (read_tag[RESULT_LATENCY-1] && first_fail && !result_fail) begin
      result_fail <= 1'b1;
      result_macro <= first_macro;
      result_addr <= read_addr[RESULT_LATENCY-1];
      result_bit <= first_bit;
    end
  end

endmodule
