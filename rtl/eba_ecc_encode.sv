// Check bits of the (72,64) Hsiao SEC-DED code for one 64-bit word
module eba_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Row r lists the data bits that check bit r covers. Data columns 0 to 55 are the 56 patterns
  // of weight three in ascending order and columns 56 to 63 are 8'h1f rotated left by 0 to 7,
  // so every row covers 26 data bits.
  localparam logic [63:0] ROW_MASK [8] = '{
    64'hf104225844b12cb7,
    64'he30844a88952555b,
    64'hc710893112649a6d,
    64'h8f2111c22388e38e,
    64'h1f421e043c0f03f0,
    64'h3e83e007c00ffc00,
    64'h7cfc0007fff00000,
    64'hf8fffff800000000
  };

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & ROW_MASK[r]);
    end
  end

endmodule
