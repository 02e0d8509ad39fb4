// BIST command registers and read compare beside one SRAM macro.
module mbist_channel #(
  parameter int WIDTH = 32,                  // macro data bits, a power of two up to 64
  parameter int ROWS = 256,
  localparam int ADDR_BITS = $clog2(ROWS)
) (
  input  logic                 clk,
  input  logic                 bist_clk,

  // BROADCAST FROM THE CONTROLLER
  input  logic                 bist_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,

  // MACRO SIDE
  output logic                 macro_select,  // the macro pins follow the channel
  output logic                 macro_enable,
  output logic                 macro_write,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic                 macro_data,
  input  logic [WIDTH-1:0]     macro_rdata,

  // RESULT
  output logic                 bist_fail,
  output logic [5:0]           bist_fail_bit
);

  localparam int LEVELS = $clog2(WIDTH);

  logic             in_range;
  logic             read_pending;
  logic             expect_pending;
  logic             read_check;
  logic             expect_check;
  logic [WIDTH-1:0] check_data;
  logic [WIDTH-1:0] mismatch;
  logic             any_mismatch;
  logic [5:0]       lowest;

  // SELECT
  // Runs on the free clock so that a reset of the controller in mid-run hands the macro
  // back to the datapath even though bist_clk has stopped.
  always_ff @(posedge clk) begin
    macro_select <= bist_active;
  end

  // COMMAND
  assign in_range = {1'b0, bist_addr} < 9'(ROWS);

  always_ff @(posedge bist_clk) begin
    macro_enable <= bist_valid & in_range;
    macro_write <= bist_valid & in_range & bist_write;
    macro_addr <= bist_addr[ADDR_BITS-1:0];
    macro_data <= bist_data;
  end

  // READ PIPE
  always_ff @(posedge bist_clk) begin
    read_pending <= macro_enable & ~macro_write;
    expect_pending <= macro_data;
    read_check <= read_pending;
    expect_check <= expect_pending;
    check_data <= macro_rdata;
  end

  // COMPARE
  assign mismatch = {WIDTH{read_check}} & (check_data ^ {WIDTH{expect_check}});

  // Lowest mismatching bit as a tree of pairwise picks, LEVELS muxes deep.
  always_comb begin
    logic [WIDTH-1:0] found;
    logic [5:0]       index [WIDTH];
    found = mismatch;
    for (int i = 0; i < WIDTH; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | 6'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    any_mismatch = found[0];
    lowest = found[0] ? index[0] : '0;
  end

  always_ff @(posedge bist_clk) begin
    bist_fail <= any_mismatch;
    bist_fail_bit <= lowest;
  end

endmodule
