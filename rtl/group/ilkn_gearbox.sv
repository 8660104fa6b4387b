// Gearbox from 32-bit SerDes words to 67-bit blocks, with bit slip.
module ilkn_gearbox (
  input  logic        clk,           // ungated lane clock
  input  logic        reset,
  input  logic        test_mode,     // holds the check off
  input  logic [31:0] serdes_data,
  input  logic        bit_order,
  input  logic        slip,
  output logic [65:0] block,         // sync header and word, inversion undone
  output logic        block_valid
);

  logic [31:0] data_in;
  logic [31:0] reversed;
  logic [31:0] ordered;
  logic [65:0] history;
  logic [97:0] stream;
  logic [66:0] raw_block;
  logic [66:0] block_sent;          // as received, with the inversion flag
  logic [6:0]  level;
  logic [6:0]  level_after;
  logic [6:0]  level_next;
  logic        take;
  logic [4:0]  offset;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    data_in <= serdes_data;
  end

  // BIT ORDER
  // The first bit received is placed in bit 31.
  always_comb begin
    for (int index = 0; index < 32; index++)
      reversed[index] = data_in[31 - index];
  end

  assign ordered = bit_order ? reversed : data_in;

  // BIT STREAM
  // The oldest bit is the most significant. level counts the valid bits of
  // history before the new word is appended.
  assign stream = {history, ordered};

  always_ff @(posedge clk) begin
    history <= stream[65:0];
  end

  // FILL LEVEL
  // take and offset are decided a cycle early, so the block select runs
  // straight from registers. A take is never followed by another, so the
  // next take and its offset depend on level alone.
  always_comb begin
    level_after = take ? {2'b00, offset} : level + 7'd32;
    level_next = level_after - {6'd0, slip};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= 7'd0;
      take <= 1'b0;
    end else begin
      level <= level_next;
      take <= !take && (level >= 7'd3 + {6'd0, slip});
    end
  end

  always_ff @(posedge clk) begin
    offset <= 5'(level - {6'd0, slip} - 7'd3);
  end

  // BLOCK
  assign raw_block = stream[{2'b00, offset} +: 67];

  always_ff @(posedge clk) begin
    if (take)
      block_sent <= raw_block;
  end

  // The inversion is undone after the register, to keep the broadcast of
  // bit 66 out of the shifter path.
  assign block = {block_sent[65:64], block_sent[63:0] ^ {64{block_sent[66]}}};

  always_ff @(posedge clk) begin
    if (reset)
      block_valid <= 1'b0;
    else
      block_valid <= take;
  end

  // CHECKS
  // A slip comes only in the cycle after a block, never with a take. The
  // check waits for a reset, because the state is arbitrary before the first
  // one and after test mode. The flop has no other load and leaves no cell in
  // the netlist.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode)
      checks_armed <= 1'b0;
    else if (reset)
      checks_armed <= 1'b1;
  end

  slip_apart : assert property (@(posedge clk) disable iff (reset !== 1'b0 || test_mode !== 1'b0 || checks_armed !== 1'b1)
    !(slip && take));

endmodule
