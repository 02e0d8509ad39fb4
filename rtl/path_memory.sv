// Four path-memory banks, each with its macros and its traceback engine.
module path_memory #(
  parameter int NUM_SURVIVORS = 8,
  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS),
  localparam int F = P + 9,
  localparam int ROW_BITS = NUM_SURVIVORS * F,
  localparam int PM_MACROS = psp_pkg::path_macros(NUM_SURVIVORS)
) (
  input  logic                     clk,
  input  logic                     bist_clk,
  input  logic                     rst,

  // WRITES FROM THE SURVIVOR LOOP
  input  logic                     pm_write_valid,
  input  logic [3:0]               pm_write_slot,
  input  logic [7:0]               pm_write_row,
  input  logic [ROW_BITS-1:0]      pm_write_data,

  // TRACEBACK REQUESTS
  input  logic                     tb_request_valid,
  input  logic [3:0]               tb_request_slot,
  input  logic [8:0]               tb_request_step,
  input  logic [7:0]               tb_request_row,
  input  logic [P-1:0]             tb_request_survivor,

  // DECISION WRITES, BANK b AT [9b +: 9] AND [4b +: 4]
  output logic [3:0]               dw_valid,
  output logic [15:0]              dw_slot,
  output logic [35:0]              dw_step,
  output logic [35:0]              dw_data,
  output logic [3:0]               dw_early_valid,
  output logic [15:0]              dw_early_slot,
  output logic [3:0]               tb_done_valid,
  output logic [15:0]              tb_done_slot,
  output logic [35:0]              tb_done_step,
  output logic [11:0]              tb_busy,

  // BIST CHANNELS, MACRO i OF BANK b AT INDEX PM_MACROS * b + i
  input  logic                     bist_active,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  output logic [4*PM_MACROS-1:0]   bist_fail,
  output logic [4*PM_MACROS*6-1:0] bist_fail_bit
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                        write_hit;
    logic                        request_hit;
    logic                        read_valid;
    logic [7:0]                  read_row;
    logic                        port_enable;
    logic                        port_write;
    logic [7:0]                  port_addr;
    logic [ROW_BITS-1:0]         port_data;
    logic [PM_MACROS*32-1:0]     write_word;
    logic [PM_MACROS*32-1:0]     read_word;

    assign write_hit = pm_write_valid & (pm_write_slot[1:0] == 2'(b));
    assign request_hit = tb_request_valid & (tb_request_slot[1:0] == 2'(b));

    // PORT REGISTERS
    // The write of a step takes the port. The engine reads in the other cycles.
    always_ff @(posedge clk) begin
      if (rst) begin
        port_enable <= 1'b0;
      end else begin
        port_enable <= write_hit | read_valid;
      end
    end

    always_ff @(posedge clk) begin
      port_write <= write_hit;
      port_addr <= write_hit ? pm_write_row : read_row;
      if (write_hit) begin
        port_data <= pm_write_data;
      end
    end

    assign write_word = (PM_MACROS * 32)'(port_data);

    // MACROS
    for (genvar i = 0; i < PM_MACROS; i++) begin : g_macro
      path_ram u_ram (
        .clk           (clk),
        .bist_clk      (bist_clk),
        .en            (port_enable),
        .we            (port_write),
        .addr          (port_addr),
        .wdata         (write_word[32 * i +: 32]),
        .rdata         (read_word[32 * i +: 32]),
        .bist_active   (bist_active),
        .bist_valid    (bist_valid),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_fail     (bist_fail[PM_MACROS * b + i]),
        .bist_fail_bit (bist_fail_bit[6 * (PM_MACROS * b + i) +: 6])
      );
    end

    // TRACEBACK
    traceback_engine #(
      .NUM_SURVIVORS (NUM_SURVIVORS),
      .BANK          (b)
    ) u_engine (
      .clk              (clk),
      .rst              (rst),
      .request_valid    (request_hit),
      .request_group    (tb_request_slot[3:2]),
      .request_step     (tb_request_step),
      .request_row      (tb_request_row),
      .request_survivor (tb_request_survivor),
      .bank_write       (write_hit),
      .read_valid       (read_valid),
      .read_row         (read_row),
      .read_data        (read_word[ROW_BITS-1:0]),
      .dw_early_valid   (dw_early_valid[b]),
      .dw_early_slot    (dw_early_slot[4 * b +: 4]),
      .dw_valid         (dw_valid[b]),
      .dw_slot          (dw_slot[4 * b +: 4]),
      .dw_step          (dw_step[9 * b +: 9]),
      .dw_data          (dw_data[9 * b +: 9]),
      .done_valid       (tb_done_valid[b]),
      .done_slot        (tb_done_slot[4 * b +: 4]),
      .done_step        (tb_done_step[9 * b +: 9])
    );
  end

  // SLOTS WITH A TRACEBACK OUTSTANDING
  always_ff @(posedge clk) begin
    for (int s = 0; s < psp_pkg::NUM_SLOTS; s++) begin
      if (rst) begin
        tb_busy[s] <= 1'b0;
      end else if (tb_request_valid && (tb_request_slot == 4'(s))) begin
        tb_busy[s] <= 1'b1;
      end else if (tb_done_valid[s % 4] && (tb_done_slot[4 * (s % 4) +: 4] == 4'(s))) begin
        tb_busy[s] <= 1'b0;
      end
    end
  end

endmodule
