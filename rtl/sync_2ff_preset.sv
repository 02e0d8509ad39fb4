// Two-flop synchronizer for one bit whose flops are preset while the reset is low.
module sync_2ff_preset (
  input  logic clk,
  input  logic preset_n,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge preset_n) begin
    if (!preset_n) begin
      meta <= 1'b1;
      q <= 1'b1;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
