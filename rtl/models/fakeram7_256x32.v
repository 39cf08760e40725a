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

  reg         fault_on;
  reg  [7:0]  fault_address;
  integer     fault_bit;
  integer     fault_reads;
  integer     fault_count;

  // A bench that defines FAKERAM_STUCK_ADDRESS gets bit 21 of that word stuck at one, to see the memory
  // test fail. Without it the model is the kit's, with a write that stores the data.
`ifdef FAKERAM_STUCK_ADDRESS
  assign stuck = (addr_in == `FAKERAM_STUCK_ADDRESS) ? 32'h0020_0000 : 32'h0;
`else
  assign stuck = 32'h0;
`endif

  // A bench can also make one word read wrong at run time. +read_fault_address (hex) names the word,
  // +read_fault_bit the bit that reads inverted, and +read_fault_reads how many of this instance's reads of
  // the word fail before it reads right again (0 for every read).
  initial begin
    fault_on = ($value$plusargs("read_fault_address=%h", fault_address) != 0);
    if (!$value$plusargs("read_fault_bit=%d", fault_bit))
      fault_bit = 0;
    if (!$value$plusargs("read_fault_reads=%d", fault_reads))
      fault_reads = 0;
    fault_count = 0;
  end

  // an unknown enable or address corrupts the whole array, and a read without ce_in is unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= 32'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in | stuck;
      end
      if (fault_on && we_in === 1'b0 && addr_in === fault_address &&
          (fault_reads == 0 || fault_count < fault_reads)) begin
        rd_out <= mem[addr_in] ^ (32'd1 << fault_bit);
        if (fault_reads != 0)
          fault_count <= fault_count + 1;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
