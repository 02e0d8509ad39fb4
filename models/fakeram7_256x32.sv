// Simulation model of the 256x32 single-port RAM macro, with an optional stuck-at cell.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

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
  int count_index;

  initial begin
    count_index = bench_models::enroll($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (bench_models::counting && count_index < bench_models::MOST_MACROS && ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        bench_models::macro_writes[count_index]++;
      end else begin
        bench_models::macro_reads[count_index]++;
      end
    end
  end

  // ACCESS
  // A write cycle also reads, and returns the row as it was before the write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      for (int f = 0; f < FAULTS; f++) begin
        if (fault_enabled[f] && 32'(addr_in) == fault_addr[f]) begin
          rd_out[fault_bit[f][4:0]] <= fault_value[f][0];
        end
      end
    end
  end

endmodule
