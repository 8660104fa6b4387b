// Removal of framing words, diagnostic CRC32 check and diagnostic status.
module ilkn_word_filter
  import ilkn_pkg::*;
(
  input  logic        clk,             // gated lane clock
  input  logic        reset,
  input  logic [63:0] word,
  input  logic [1:0]  header,
  input  logic        word_is_zero,
  input  logic        word_is_one,
  input  logic        word_is_last,
  input  logic        frame_locked,
  output logic        entry_valid,
  output logic [65:0] entry,           // word, control flag, sync flag
  output logic        crc_error,
  output logic        diag_update,
  output logic [1:0]  diag_status
);

  // CRC MATRIX
  // Bit j of the next CRC is the parity of {crc, data} under row j, for 64
  // data bits taken from bit 63 down. Building it as a matrix keeps every
  // output a balanced tree of XORs.
  function automatic logic [31:0][95:0] crc_rows();
    logic [31:0][95:0] rows;
    logic [95:0]       feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      rows[bit_index] = 96'd1 << (64 + bit_index);
    for (int data_index = 63; data_index >= 0; data_index--) begin
      feedback = rows[31] ^ (96'd1 << data_index);
      for (int bit_index = 31; bit_index > 0; bit_index--)
        rows[bit_index] = rows[bit_index - 1] ^ (CRC32_POLY[bit_index] ? feedback : 96'd0);
      rows[0] = feedback;
    end
    return rows;
  endfunction

  localparam logic [31:0][95:0] CRC_ROWS = crc_rows();

  logic        is_control;
  logic        is_skip;
  logic        is_diag;
  logic        in_middle;
  logic        pass;
  logic [63:0] crc_data;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic [31:0] crc;
  logic        crc_check;

  // WORD TYPE
  assign is_control = header == HDR_CTRL;
  assign is_skip = is_control && (word[63:58] == TYPE_SKIP);
  assign is_diag = is_control && (word[63:58] == TYPE_DIAG);
  assign in_middle = !word_is_zero && !word_is_one && !word_is_last;
  assign pass = frame_locked && (word_is_zero || (in_middle && !is_skip));

  // ENTRY
  always_ff @(posedge clk) begin
    if (reset)
      entry_valid <= 1'b0;
    else
      entry_valid <= pass;
  end

  always_ff @(posedge clk) begin
    entry <= {word, is_control || word_is_zero, word_is_zero};
  end

  // CRC
  // The scrambler state field and the CRC field count as zeros.
  always_comb begin
    crc_data = word;
    if (word_is_one)
      crc_data[57:0] = 58'd0;
    if (word_is_last)
      crc_data[31:0] = 32'd0;
  end

  assign crc_start = word_is_zero ? 32'hFFFF_FFFF : crc;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc_next[bit_index] = ^({crc_start, crc_data} & CRC_ROWS[bit_index]);
  end

  always_ff @(posedge clk) begin
    crc <= crc_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      crc_check <= 1'b0;
    else
      crc_check <= frame_locked && word_is_last;
  end

  // The comparison waits one block, after the CRC register has taken the
  // diagnostic word. Its CRC field is still in the entry register.
  always_ff @(posedge clk) begin
    if (reset)
      crc_error <= 1'b0;
    else
      crc_error <= crc_check && (~crc != entry[33:2]);
  end

  // DIAGNOSTIC STATUS
  // The status is kept through an rx reset, as the register keeps its value.
  always_ff @(posedge clk) begin
    if (reset)
      diag_update <= 1'b0;
    else
      diag_update <= frame_locked && word_is_last && is_diag;
  end

  always_ff @(posedge clk) begin
    if (frame_locked && word_is_last && is_diag)
      diag_status <= word[33:32];
  end

endmodule
