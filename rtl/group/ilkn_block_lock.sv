// Block lock on the two-bit sync header, with the lock outputs to the SerDes.
module ilkn_block_lock (
  input  logic       clk,              // ungated lane clock
  input  logic       reset,
  input  logic       block_valid,
  input  logic [1:0] header,
  input  logic       frame_lock_loss,  // gated clock, held between blocks
  output logic       slip,
  output logic       block_locked,     // lock after this block's header
  output logic       header_error,
  output logic       block_lost,
  output logic       locked,
  output logic       serdes_lock,
  output logic       serdes_relock
);

  logic       header_valid;
  logic       lock_gained;
  logic [5:0] good_count;
  logic [5:0] window_count;
  logic [3:0] bad_count;
  logic       block_taken;
  logic       lock_output_n;
  logic       relock_output_n;

  // HEADER CHECK
  assign header_valid = header[1] ^ header[0];
  assign header_error = block_valid && locked && !header_valid;
  assign block_lost = header_error && (bad_count == 4'd15);
  assign lock_gained = block_valid && !locked && header_valid && (good_count == 6'd63);
  assign slip = block_valid && !header_valid && (!locked || bad_count == 4'd15);
  assign block_locked = (locked && !block_lost) || lock_gained;

  // LOCK STATE
  always_ff @(posedge clk) begin
    if (reset)
      locked <= 1'b0;
    else if (block_valid)
      locked <= block_locked;
  end

  // HUNTING COUNT
  always_ff @(posedge clk) begin
    if (reset)
      good_count <= 6'd0;
    else if (block_valid && !locked)
      good_count <= header_valid ? good_count + 6'd1 : 6'd0;
  end

  // ERROR WINDOW
  always_ff @(posedge clk) begin
    if (reset || !locked)
      window_count <= 6'd0;
    else if (block_valid)
      window_count <= window_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || !locked)
      bad_count <= 4'd0;
    else if (block_valid && window_count == 6'd63)
      bad_count <= 4'd0;
    else if (header_error)
      bad_count <= bad_count + 4'd1;
  end

  // LOCK OUTPUTS
  // The relock request follows the lane's lock loss flag, which holds between
  // blocks, so it is taken only in the cycle after a block.
  always_ff @(posedge clk) begin
    if (reset)
      block_taken <= 1'b0;
    else
      block_taken <= block_valid;
  end

  // The output flops hold the complement, because the kit's flops have only
  // an inverted output. This keeps an inverter out of the path to the pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      lock_output_n <= 1'b1;
      relock_output_n <= 1'b1;
    end else begin
      lock_output_n <= !locked;
      relock_output_n <= !(frame_lock_loss && block_taken);
    end
  end

  assign serdes_lock = !lock_output_n;
  assign serdes_relock = !relock_output_n;

endmodule
