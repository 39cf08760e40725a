module ds_ecc20_enc
  import ds_pkg::*;
(
  input  logic [13:0] data,
  output logic [19:0] codeword
);

  logic [5:0] check;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & ECC20_MASK[i]);
    end
  end

  assign codeword = {check, data};

endmodule
