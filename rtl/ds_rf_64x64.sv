module ds_rf_64x64 (
  input  logic        clk,

  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect,
  output logic        bist_fail
);

  logic        macro_wen;
  logic        macro_ren;
  logic [5:0]  macro_waddr;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] expect_word;

  // bist muxes, one march operation per cycle on either port
  assign macro_wen   = bist_select ? (bist_ce && bist_we) : wen;
  assign macro_ren   = bist_select ? (bist_ce && !bist_we) : ren;
  assign macro_waddr = bist_select ? bist_addr : waddr;
  assign macro_raddr = bist_select ? bist_addr : raddr;
  assign macro_wdata = bist_select ? {32{bist_data}} : wdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  assign expect_word = {32{bist_expect}};

  always_ff @(posedge clk)
    bist_fail <= bist_check && (rdata != expect_word);

endmodule
