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
  logic        fault_enabled;
  int unsigned fault_addr;
  int unsigned fault_bit;
  int unsigned fault_value;
  string       fault_inst;
  string       path;

  initial begin
    fault_enabled = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("fault_inst=%s", fault_inst)) begin
      if (fault_inst.len() > 0 && fault_inst.len() <= path.len()
          && path.substr(path.len() - fault_inst.len(), path.len() - 1) == fault_inst) begin
        fault_enabled = 1'b1;
        void'($value$plusargs("fault_addr=%d", fault_addr));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        $display("%m: stuck-at-%0d at row %0d bit %0d", fault_value, fault_addr, fault_bit);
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
      if (fault_enabled && 32'(addr_in) == fault_addr) begin
        rd_out[fault_bit[4:0]] <= fault_value[0];
      end
    end
  end

endmodule
