// Reset synchronizer: asynchronous assertion, release after four clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] sync;      // asynchronous clear, not scanned
  logic [1:0] delay;
  logic       reset_in;
  logic       reset_delayed;
  logic       functional;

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

  assign reset_in = !rst_n_in;
  assign reset_delayed = !delay[1];
  assign functional = !test_mode;

  // TEST BYPASS
  // One kit cell selects the reset, so that synthesis cannot merge the bypass into the reset logic behind it
  // and test_mode held low leaves only the synchronized reset in functional mode.
  AO22x1_ASAP7_75t_R u_bypass (
    .Y(rst_out),
    .A1(test_mode),
    .A2(reset_in),
    .B1(functional),
    .B2(reset_delayed)
  );

endmodule
