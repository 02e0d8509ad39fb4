// Request side of a four-phase handshake with a synchronous reset.
module handshake_sender (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic enable,
  input  logic acknowledge,
  output logic request,
  output logic pending,
  output logic busy,
  output logic acknowledged,
  output logic done
);

  logic acknowledge_sync;
  logic releasing;

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // PHASES
  // A request waits for the line to be idle, so an acknowledge left high by a reset of
  // this side is seen low before the next request rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (pending && enable && !request && !releasing && !acknowledge_sync) begin
        pending <= 1'b0;
      end

      if (pending && enable && !request && !releasing && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
      end

      if (request && acknowledge_sync) begin
        releasing <= 1'b1;
      end else if (!acknowledge_sync) begin
        releasing <= 1'b0;
      end
    end
  end

  assign busy = pending || request || releasing;
  assign acknowledged = request && acknowledge_sync;
  assign done = releasing && !acknowledge_sync;

endmodule
