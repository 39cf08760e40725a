module ds_sram_256x128 (
  input  logic         clk,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_data,
  input  logic         bist_check,
  input  logic [1:0]   bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] expect_word;

  // bist muxes
  assign macro_ce    = bist_select ? bist_ce : ce;
  assign macro_we    = bist_select ? bist_we : we;
  assign macro_addr  = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? {64{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // the compare sits here so that only one bit per macro travels back to the engine
  assign expect_word = {64{bist_expect}};

  always_ff @(posedge clk)
    bist_fail <= bist_check && (rdata != expect_word);

endmodule
