// Read-data multiplexer along the row of input buffers, one register stage per group of four.
module buffer_read_chain #(
  parameter int WIDTH = 64
) (
  input  logic                          clk,
  input  logic [psp_pkg::NUM_SLOTS-1:0] select,      // buffer whose macro output is valid this cycle
  input  logic [psp_pkg::NUM_SLOTS*WIDTH-1:0] data,  // buffer s at [WIDTH*s +: WIDTH]
  output logic [WIDTH-1:0]              bus          // data of the selected buffer, one cycle later
);

  localparam int GROUP = 4;
  localparam int GROUPS = psp_pkg::NUM_SLOTS / GROUP;

  logic [GROUPS-1:0][WIDTH-1:0] group_data;

  // GROUP STAGE
  // Each group registers its own share beside the macros, so only registered data travels
  // along the row.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [WIDTH-1:0] chain;
      chain = '0;
      for (int i = 0; i < GROUP; i++) begin
        chain = chain | (data[WIDTH * (GROUP * g + i) +: WIDTH] & {WIDTH{select[GROUP * g + i]}});
      end
      group_data[g] <= chain;
    end
  end

  // ROW STAGE
  always_comb begin
    bus = '0;
    for (int g = 0; g < GROUPS; g++) begin
      bus = bus | group_data[g];
    end
  end

endmodule
