// Correction and detection for one word of the (72,64) Hsiao SEC-DED code
module eba_ecc_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        uncorrectable
);

  // same matrix as eba_ecc_encode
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

  // Syndromes of a single error: the 64 data columns and the eight check bits. Every other
  // nonzero syndrome, odd ones from three or more flipped bits included, is uncorrectable and
  // leaves the word as stored.
  function automatic logic [255:0] single_syndromes();
    logic [255:0] set;
    logic [7:0]   column;
    set = '0;
    for (int j = 0; j < 64; j++) begin
      for (int r = 0; r < 8; r++) begin
        column[r] = ROW_MASK[r][j];
      end
      set[column] = 1'b1;
    end
    for (int r = 0; r < 8; r++) begin
      set[8'h01 << r] = 1'b1;
    end
    return set;
  endfunction

  localparam logic [255:0] SINGLE_SYNDROME = single_syndromes();

  logic [7:0]  syndrome;
  logic [63:0] flip;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      syndrome[r] = check[r] ^ (^(data & ROW_MASK[r]));
    end
  end

  // data bit j is in error when the syndrome equals its column
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = 1'b1;
      for (int r = 0; r < 8; r++) begin
        flip[j] = flip[j] & (syndrome[r] == ROW_MASK[r][j]);
      end
    end
  end

  assign single_error = SINGLE_SYNDROME[syndrome];
  assign uncorrectable = (syndrome != 8'h00) && !single_error;
  assign corrected = data ^ flip;

endmodule
