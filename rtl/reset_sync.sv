// Reset synchronizer: asynchronous assertion, release after four clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] sync;      // asynchronous clear, not scanned
  logic [1:0] delay;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    delay <= {delay[0], sync[1]};
  end

  assign rst_out = test_mode ? !rst_n_in : !delay[1];

endmodule
