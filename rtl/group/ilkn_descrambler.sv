// Frame-synchronous descrambler for x^58 + x^39 + 1, one word a block.
module ilkn_descrambler (
  input  logic        clk,              // gated lane clock
  input  logic [65:0] block,
  input  logic        next_is_zero,     // block is at position 0
  input  logic        next_is_one,      // block is at position 1
  output logic [63:0] word,
  output logic [1:0]  header,
  output logic [57:0] scrambler_state
);

  logic [121:0] keystream;
  logic [63:0]  key;
  logic [57:0]  advanced_state;
  logic         scrambled;

  // KEYSTREAM
  // keystream[j] is bit n - 58 + j of the sequence, where n is the first bit of
  // this word. The first 58 come from the state and each later bit is
  // b(m) = b(m-39) ^ b(m-58).
  always_comb begin
    for (int index = 0; index < 58; index++)
      keystream[index] = scrambler_state[57 - index];
    for (int index = 58; index < 122; index++)
      keystream[index] = keystream[index - 39] ^ keystream[index - 58];
  end

  always_comb begin
    for (int index = 0; index < 64; index++)
      key[63 - index] = keystream[58 + index];
    for (int index = 0; index < 58; index++)
      advanced_state[index] = keystream[121 - index];
  end

  assign scrambled = !next_is_zero && !next_is_one;

  // STATE
  always_ff @(posedge clk) begin
    if (next_is_one)
      scrambler_state <= block[57:0];
    else if (scrambled)
      scrambler_state <= advanced_state;
  end

  // WORD
  always_ff @(posedge clk) begin
    word <= scrambled ? block[63:0] ^ key : block[63:0];
    header <= block[65:64];
  end

endmodule
