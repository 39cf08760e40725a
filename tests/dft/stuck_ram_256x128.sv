module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam logic [7:0] STUCK_ADDRESS = 8'h5A;
  localparam int         STUCK_BIT = 77;

  logic [127:0] mem [0:255];
  logic         stuck;
  string        target;
  string        path;

  // the instance named by +stuck_macro=NAME keeps one cell at one
  initial begin
    stuck = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target)
          stuck = 1'b1;
      end
    end
    if (stuck)
      $display("%s: bit %0d of address 0x%02h stuck at one", path, STUCK_BIT, STUCK_ADDRESS);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (stuck && addr_in == STUCK_ADDRESS)
          mem[addr_in][STUCK_BIT] <= 1'b1;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
