module ds_ecc20_dec
  import ds_pkg::*;
(
  input  logic [19:0] codeword,
  output logic [13:0] corrected,
  output logic        error_corrected,
  output logic        error_uncorrectable
);

  logic [5:0]  syndrome;
  logic [19:0] flip;
  logic        odd;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      syndrome[i] = codeword[14 + i] ^ (^(codeword[13:0] & ECC20_MASK[i]));
    end
  end

  always_comb begin
    logic [5:0] column;
    for (int j = 0; j < 14; j++) begin
      for (int i = 0; i < 6; i++) begin
        column[i] = ECC20_MASK[i][j];
      end
      flip[j] = (syndrome == column);
    end
    for (int i = 0; i < 6; i++) begin
      flip[14 + i] = (syndrome == (6'd1 << i));
    end
  end

  // an odd syndrome that names no bit is a triple error, so it is not corrected
  assign odd = ^syndrome;
  assign corrected = codeword[13:0] ^ flip[13:0];
  assign error_corrected = odd & (flip != 20'd0);
  assign error_uncorrectable = (syndrome != 6'd0) & ~error_corrected;

endmodule
