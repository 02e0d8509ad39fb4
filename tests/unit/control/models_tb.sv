// Unit bench of the macro and clock-gate simulation models.
`timescale 1ns / 1ps

module models_tb;

  logic clk = 1'b0;

  always begin
    #0.425 clk = 1'b1;
    #0.426 clk = 1'b0;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  // REGISTER FILE
  logic [63:0] rdata_out;
  logic [63:0] wdata_in = 64'd0;
  logic [6:0]  raddr_in = 7'd0;
  logic [6:0]  waddr_in = 7'd0;
  logic [63:0] wmask_in = 64'd0;
  logic        wen_in = 1'b0;
  logic        ren_in = 1'b0;

  fakeregfile_128x64 u_regfile (
    .rdata_out(rdata_out),
    .wdata_in(wdata_in),
    .raddr_in(raddr_in),
    .waddr_in(waddr_in),
    .wmask_in(wmask_in),
    .wen_in(wen_in),
    .ren_in(ren_in),
    .wclk(clk),
    .rclk(clk)
  );

  // SINGLE-PORT RAM
  logic [31:0] rd_out;
  logic [7:0]  addr_in = 8'd0;
  logic        we_in = 1'b0;
  logic [31:0] wd_in = 32'd0;
  logic        ce_in = 1'b0;

  fakeram7_256x32 u_ram (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  // CLOCK GATE
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [7:0] source_count = 8'd0;
  logic [7:0] gated_copy = 8'd0;
  int gated_edges = 0;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    source_count <= source_count + 8'd1;
  end

  always_ff @(posedge gated_clk) begin
    gated_copy <= source_count;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // EXPECTED FAULT
  string       fault_inst = "";
  int unsigned fault_addr = 0;
  int unsigned fault_bit = 0;
  int unsigned fault_value = 0;

  function automatic logic [63:0] regfile_expect(input logic [63:0] stored, input int address);
    logic [63:0] value;
    value = stored;
    if (fault_inst == "u_regfile" && address == fault_addr) begin
      value[fault_bit] = fault_value[0];
    end
    return value;
  endfunction

  function automatic logic [31:0] ram_expect(input logic [31:0] stored, input int address);
    logic [31:0] value;
    value = stored;
    if (fault_inst == "u_ram" && address == fault_addr) begin
      value[fault_bit] = fault_value[0];
    end
    return value;
  endfunction

  // The driver changes inputs half a cycle before the edge that takes them.
  task automatic cycle();
    @(posedge clk);
    #0.2;
  endtask

  logic [63:0] regfile_shadow [128];
  logic [31:0] ram_shadow [256];

  initial begin
    logic [63:0] value;
    logic [63:0] mask;
    logic [31:0] word;

    void'($value$plusargs("fault_inst=%s", fault_inst));
    void'($value$plusargs("fault_addr=%d", fault_addr));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    cycle();

    // register file: full writes, masked writes, registered reads
    for (int a = 0; a < 128; a++) begin
      wen_in = 1'b1;
      waddr_in = 7'(a);
      wdata_in = {$urandom, $urandom};
      wmask_in = '1;
      regfile_shadow[a] = wdata_in;
      cycle();
    end
    for (int a = 0; a < 128; a++) begin
      mask = {$urandom, $urandom};
      value = {$urandom, $urandom};
      wen_in = 1'b1;
      waddr_in = 7'(a);
      wdata_in = value;
      wmask_in = mask;
      regfile_shadow[a] = (regfile_shadow[a] & ~mask) | (value & mask);
      cycle();
    end
    wen_in = 1'b0;
    for (int a = 0; a < 128; a++) begin
      ren_in = 1'b1;
      raddr_in = 7'(a);
      value = rdata_out;
      cycle();
      check(rdata_out == regfile_expect(regfile_shadow[a], a), $sformatf("regfile row %0d reads %h", a, rdata_out));
      if (a > 0) begin
        check(value == regfile_expect(regfile_shadow[a - 1], a - 1), "regfile read data changed before the edge");
      end
    end

    // read and write of one row in one cycle returns the old row; reads hold with ren low
    wen_in = 1'b1;
    waddr_in = 7'd5;
    raddr_in = 7'd5;
    wdata_in = ~regfile_shadow[5];
    wmask_in = '1;
    cycle();
    check(rdata_out == regfile_expect(regfile_shadow[5], 5), "regfile read during write not the old row");
    regfile_shadow[5] = ~regfile_shadow[5];
    wen_in = 1'b0;
    ren_in = 1'b0;
    raddr_in = 7'd6;
    cycle();
    check(rdata_out == regfile_expect(~regfile_shadow[5], 5), "regfile output changed with ren low");
    ren_in = 1'b1;
    raddr_in = 7'd5;
    cycle();
    check(rdata_out == regfile_expect(regfile_shadow[5], 5), "regfile row 5 after the write");
    ren_in = 1'b0;

    // single-port RAM
    for (int a = 0; a < 256; a++) begin
      ce_in = 1'b1;
      we_in = 1'b1;
      addr_in = 8'(a);
      wd_in = $urandom;
      ram_shadow[a] = wd_in;
      cycle();
    end
    we_in = 1'b0;
    for (int a = 0; a < 256; a++) begin
      addr_in = 8'(a);
      cycle();
      check(rd_out == ram_expect(ram_shadow[a], a), $sformatf("ram row %0d reads %h", a, rd_out));
    end
    we_in = 1'b1;
    addr_in = 8'd9;
    wd_in = 32'h0000_FFFF;
    cycle();
    check(rd_out == ram_expect(ram_shadow[9], 9), "ram write cycle does not return the old row");
    ram_shadow[9] = 32'h0000_FFFF;
    wd_in = 32'hFFFF_0000;
    cycle();
    ram_shadow[9] = 32'hFFFF_0000;
    we_in = 1'b0;
    cycle();
    check(rd_out == ram_expect(32'hFFFF_0000, 9), $sformatf("ram writes are combined: %h", rd_out));
    ce_in = 1'b0;
    addr_in = 8'd10;
    word = rd_out;
    cycle();
    check(rd_out == word, "ram output changed with ce_in low");

    // clock gate: no edge while disabled, edges while enabled or in test
    enable = 1'b0;
    repeat (3) cycle();
    gated_edges = 0;
    repeat (10) cycle();
    check(gated_edges == 0, $sformatf("%0d gated edges while disabled", gated_edges));
    enable = 1'b1;
    repeat (10) cycle();
    check(gated_edges == 10, $sformatf("%0d gated edges in 10 enabled cycles", gated_edges));
    check(gated_copy == source_count - 8'd1, "gated flop did not take the value before the edge");
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (10) cycle();
    check(gated_edges == 10, $sformatf("%0d gated edges in test", gated_edges));
    test_enable = 1'b0;

    // the enable is taken in the low phase and held through the high phase
    @(posedge clk);
    #0.1;
    enable = 1'b1;
    check(gated_clk == 1'b0, "enable passed while the clock is high");
    @(negedge clk);
    #0.1;
    enable = 1'b0;
    #0.1;
    enable = 1'b1;
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    check(gated_clk == 1'b1, "enable of the low phase not held in the high phase");

    if (errors == 0) begin
      $display("BENCH PASS models %s", fault_inst);
    end else begin
      $display("BENCH FAIL models with %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
