// Carries the 256-bit soft-symbol bus across the block in two register stages.
module passthrough_pipe (
  input  logic         clk,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out
);

  logic [255:0] stage_first;   // at about a third of the block's width

  always_ff @(posedge clk) begin
    stage_first <= pt_in;
    pt_out <= stage_first;
  end

endmodule
