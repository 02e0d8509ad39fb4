// Simulation model of the kit's integrated clock gating cell.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

  // EDGES IN SCAN SHIFT
  always @(posedge CLK) begin
    if (bench_models::scan_enabled) begin
      bench_models::gate_edges++;
      if (enable_latched === 1'b1) begin
        bench_models::gate_passed++;
      end
    end
  end

endmodule
