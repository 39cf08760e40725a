module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];
  wire [31:0] stuck;
  integer i;

  // A bench that defines FAKERAM_STUCK_ADDRESS gets bit 21 of that word stuck at one, to see the memory
  // test fail. Without it the model is the kit's, with a write that stores the data.
`ifdef FAKERAM_STUCK_ADDRESS
  assign stuck = (addr_in == `FAKERAM_STUCK_ADDRESS) ? 32'h0020_0000 : 32'h0;
`else
  assign stuck = 32'h0;
`endif

  // an unknown enable or address corrupts the whole array, and a read without ce_in is unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= 32'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in | stuck;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
