module ds_ecc64_enc
  import ds_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [6:0] check;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & ECC64_MASK[i]);
    end
  end

  assign codeword = {check, data};

endmodule
