// Shared sizes, framing codes and the lane-to-SRAM map of the receiver.
package ilkn_pkg;

  // SIZES
  localparam int LANES_PER_GROUP = 6;
  localparam int GROUPS = 4;
  localparam int LANES = LANES_PER_GROUP * GROUPS;
  localparam int SLOTS = 8;                         // egress words per cycle
  localparam int PHASES = LANES / SLOTS;            // cycles per row
  localparam int SRAMS = LANES / 2;
  localparam int FIFO_DEPTH = 32;                   // deskew words per lane
  localparam int FIFO_AW = 5;
  localparam int HOLD_TICK_W = 5;                   // held sync word timer, a tick every 32 cycles
  localparam int HOLD_STALE_TICKS = 5;              // ticks a held sync word stays visible
  localparam int EB_DEPTH = 4;                      // elastic buffer entries
  localparam int EB_PW = 3;                         // elastic buffer pointer width (Gray)
  localparam int WORD_W = 64;
  localparam int MF_LEN_W = 14;                     // meta-frame length field
  localparam int MF_LEN_MIN = 128;
  localparam int MF_LEN_MAX = 8192;
  localparam int MF_LEN_RESET = 2048;
  localparam int GROUP_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + GROUPS * GROUP_SCAN_CHAINS;

  // FRAMING CODES
  localparam logic [1:0] HDR_DATA = 2'b01;
  localparam logic [1:0] HDR_CTRL = 2'b10;
  localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [5:0] TYPE_SCRAM = 6'b001010;
  localparam logic [5:0] TYPE_SKIP = 6'b000111;
  localparam logic [5:0] TYPE_DIAG = 6'b011001;
  localparam logic [31:0] CRC32_POLY = 32'h1EDC_6F41;

  // LANE-TO-SRAM MAP
  // Lane 8p+j leaves in phase p, word slot j. Each SRAM holds two lanes of
  // different phases; the lane listed first (sram_lane_a) writes on even cycles.
  function automatic int lane_phase(input int lane);
    return lane / SLOTS;
  endfunction

  function automatic int lane_slot(input int lane);
    return lane % SLOTS;
  endfunction

  function automatic int lane_sram(input int lane);
    int slot;
    int phase;
    slot = lane % SLOTS;
    phase = lane / SLOTS;
    if (slot < 4)
      return (phase < 2) ? slot : slot + 4;
    else
      return (phase < 1) ? slot : slot + 4;
  endfunction

  function automatic int sram_lane_a(input int sram);
    if (sram < 8)
      return sram;
    else
      return sram + 4;
  endfunction

  function automatic int sram_lane_b(input int sram);
    if (sram < 4)
      return sram + 8;
    else
      return sram + 12;
  endfunction

  // lane_bank: 0 for the first lane of its SRAM, 1 for the second (top address bit)
  function automatic int lane_bank(input int lane);
    return (sram_lane_a(lane_sram(lane)) == lane) ? 0 : 1;
  endfunction

endpackage
