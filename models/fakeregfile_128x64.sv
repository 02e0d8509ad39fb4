// Simulation model of the 128x64 two-port register file macro, with an optional stuck-at cell.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [128];

  // FAULT SELECTION
  // Up to two stuck-at cells, from +fault_inst= and +fault_inst2=, each with its fault_addr,
  // fault_bit and fault_value of the same suffix.
  localparam int FAULTS = 2;

  logic        fault_enabled [FAULTS];
  int unsigned fault_addr [FAULTS];
  int unsigned fault_bit [FAULTS];
  int unsigned fault_value [FAULTS];
  string       fault_inst;
  string       suffix;
  string       path;

  initial begin
    path = $sformatf("%m");
    for (int f = 0; f < FAULTS; f++) begin
      fault_enabled[f] = 1'b0;
      fault_addr[f] = 0;
      fault_bit[f] = 0;
      fault_value[f] = 0;
      suffix = (f == 0) ? "" : $sformatf("%0d", f + 1);
      if ($value$plusargs({"fault_inst", suffix, "=%s"}, fault_inst)) begin
        if (fault_inst.len() > 0 && fault_inst.len() <= path.len()
            && path.substr(path.len() - fault_inst.len(), path.len() - 1) == fault_inst) begin
          fault_enabled[f] = 1'b1;
          void'($value$plusargs({"fault_addr", suffix, "=%d"}, fault_addr[f]));
          void'($value$plusargs({"fault_bit", suffix, "=%d"}, fault_bit[f]));
          void'($value$plusargs({"fault_value", suffix, "=%d"}, fault_value[f]));
          $display("%m: stuck-at-%0d at row %0d bit %0d", fault_value[f], fault_addr[f], fault_bit[f]);
        end
      end
    end
  end

  // ACCESS COUNTS
  // A cycle with a write counts as a write alone, since the BIST channel turns the read port on
  // for its writes as well.
  int count_index;

  initial begin
    count_index = bench_models::enroll($sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (bench_models::counting && count_index < bench_models::MOST_MACROS) begin
      if (wen_in !== 1'b0) begin
        bench_models::macro_writes[count_index]++;
      end else if (ren_in !== 1'b0) begin
        bench_models::macro_reads[count_index]++;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      for (int f = 0; f < FAULTS; f++) begin
        if (fault_enabled[f] && 32'(raddr_in) == fault_addr[f]) begin
          rdata_out[fault_bit[f][5:0]] <= fault_value[f][0];
        end
      end
    end
  end

endmodule
