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
      if (fault_enabled && 32'(raddr_in) == fault_addr) begin
        rdata_out[fault_bit[5:0]] <= fault_value[0];
      end
    end
  end

endmodule
