module ds_ecc64_dec
  import ds_pkg::*;
(
  input  logic [63:0] codeword,
  output logic [63:0] corrected,
  output logic        error_corrected,
  output logic        error_uncorrectable
);

  logic [6:0]  syndrome;
  logic [63:0] flip;
  logic        odd;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      syndrome[i] = codeword[57 + i] ^ (^(codeword[56:0] & ECC64_MASK[i]));
    end
  end

  // every odd-weight syndrome names exactly one bit
  always_comb begin
    logic [6:0] column;
    for (int j = 0; j < 57; j++) begin
      for (int i = 0; i < 7; i++) begin
        column[i] = ECC64_MASK[i][j];
      end
      flip[j] = (syndrome == column);
    end
    for (int i = 0; i < 7; i++) begin
      flip[57 + i] = (syndrome == (7'd1 << i));
    end
  end

  assign odd = ^syndrome;
  assign corrected = codeword ^ flip;
  assign error_corrected = odd;
  assign error_uncorrectable = (syndrome != 7'd0) & ~odd;

endmodule
