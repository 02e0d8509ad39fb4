// One 256x32 path-memory macro with its BIST channel.
module path_ram (
  input  logic        clk,
  input  logic        bist_clk,

  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST CHANNEL
  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail,
  output logic [5:0]  bist_fail_bit
);

  logic        test_select;
  logic        test_enable;
  logic        test_write;
  logic [7:0]  test_addr;
  logic        test_data;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  mbist_channel #(
    .WIDTH (32),
    .ROWS  (256)
  ) u_channel (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_active   (bist_active),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .macro_select  (test_select),
    .macro_enable  (test_enable),
    .macro_write   (test_write),
    .macro_addr    (test_addr),
    .macro_data    (test_data),
    .macro_rdata   (rdata),
    .bist_fail     (bist_fail),
    .bist_fail_bit (bist_fail_bit)
  );

  // MACRO INPUT MULTIPLEXER
  assign macro_ce = test_select ? test_enable : en;
  assign macro_we = test_select ? test_write : we;
  assign macro_addr = test_select ? test_addr : addr;
  assign macro_wdata = test_select ? {32{test_data}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
