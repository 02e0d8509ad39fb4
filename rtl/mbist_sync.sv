// Clk side of the MBIST start and status handshakes with the TAP.
module mbist_sync (
  input  logic clk,
  input  logic rst,
  input  logic start_request,
  output logic start_acknowledge,
  output logic status_request,
  input  logic status_acknowledge,
  output logic mbist_start,
  input  logic mbist_busy,
  input  logic mbist_done
);

  logic start_take;
  logic status_busy;

  handshake_receiver u_start_receiver (
    .clk(clk),
    .rst(rst),
    .request(start_request),
    .take(start_take),
    .acknowledge(start_acknowledge)
  );

  handshake_sender u_status_sender (
    .clk(clk),
    .rst(rst),
    .start(mbist_done),
    .enable(1'b1),
    .acknowledge(status_acknowledge),
    .request(status_request),
    .pending(),
    .busy(status_busy),
    .acknowledged(),
    .done()
  );

  // START
  // A start is dropped while a run or its status transfer is under way; the TAP then
  // takes that transfer as the answer, so it never waits for a run that did not start.
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= start_take && !mbist_busy && !status_busy;
    end
  end

endmodule
