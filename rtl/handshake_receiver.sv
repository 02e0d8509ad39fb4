// Acknowledge side of a four-phase handshake with a synchronous reset.
module handshake_receiver (
  input  logic clk,
  input  logic rst,
  input  logic request,
  output logic take,
  output logic acknowledge
);

  logic request_sync;
  logic seen;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // EDGE AND ACKNOWLEDGE
  // During reset both registers follow the request, so a request that rose before or
  // during the reset is answered without being taken and is never taken afterwards.
  always_ff @(posedge clk) begin
    seen <= request_sync;
    if (rst) begin
      acknowledge <= request_sync;
    end else begin
      acknowledge <= seen;
    end
  end

  assign take = request_sync && !seen && !rst;

endmodule
