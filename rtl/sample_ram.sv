// One 128x64 input buffer macro with its BIST channel.
module sample_ram (
  input  logic        clk,
  input  logic        bist_clk,

  // READ PORT
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  // WRITE PORT
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data,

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
  logic [6:0]  test_addr;
  logic        test_data;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wmask;
  logic [63:0] macro_wdata;

  mbist_channel #(
    .WIDTH (64),
    .ROWS  (128)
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
    .macro_rdata   (rd_data),
    .bist_fail     (bist_fail),
    .bist_fail_bit (bist_fail_bit)
  );

  // MACRO INPUT MULTIPLEXER
  // The read port also fires on BIST writes, which keeps every mux one level deep. That
  // read data is never compared.
  assign macro_ren = test_select ? test_enable : rd_en;
  assign macro_raddr = test_select ? test_addr : rd_addr;
  assign macro_wen = test_select ? test_write : wr_en;
  assign macro_waddr = test_select ? test_addr : wr_addr;
  assign macro_wmask = test_select ? {64{1'b1}} : wr_mask;
  assign macro_wdata = test_select ? {64{test_data}} : wr_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rdata_out (rd_data),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wmask_in  (macro_wmask),
    .wdata_in  (macro_wdata)
  );

endmodule
