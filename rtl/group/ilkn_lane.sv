// One receive lane, from the SerDes pins to the core-side word outputs.
module ilkn_lane
  import ilkn_pkg::*;
(
  input  logic                rx_clk,
  input  logic [31:0]         serdes_data,
  output logic                serdes_lock,
  output logic                serdes_relock,
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                rx_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                lane_enable,       // LANE_ENABLE bit, core_clk
  input  logic                bit_order,         // CONTROL.BIT_ORDER, core_clk
  input  logic [MF_LEN_W-1:0] mf_length,         // core_clk, held
  input  logic                mf_length_toggle,  // core_clk, flips when mf_length changes
  output logic                lane_valid,
  output logic [WORD_W-1:0]   lane_data,
  output logic                lane_ctrl,
  output logic                lane_sync,
  output logic                lane_up,
  output logic                block_lock,
  output logic                rx_in_reset,
  output logic [1:0]          diag_status,
  output logic [4:0]          events             // block, sync, scrambler, CRC, lock loss
);

  logic                lane_clk;
  logic                gated_clk;
  logic                rx_reset;
  logic                crossing_reset;
  logic                bit_order_rx;
  logic [MF_LEN_W-1:0] frame_length;
  logic [65:0]         block;
  logic                block_valid;
  logic                slip;
  logic                block_locked;
  logic                header_error;
  logic                block_lost;
  logic                locked;
  logic [57:0]         scrambler_state;
  logic [63:0]         descrambled_word;
  logic [1:0]          descrambled_header;
  logic                next_is_zero;
  logic                next_is_one;
  logic                word_is_zero;
  logic                word_is_one;
  logic                word_is_last;
  logic                frame_locked;
  logic [3:0]          frame_events;
  logic                buffer_write;
  logic [65:0]         buffer_entry;
  logic                crc_error;
  logic                diag_update;
  logic [1:0]          diag_rx;
  logic [5:0]          toggles;
  logic                buffer_read;
  logic                buffer_empty;
  logic [65:0]         buffer_head;
  logic                rx_reset_core;
  logic                frame_locked_core;

  // LANE CLOCK
  clock_mux u_clock_mux (
    .clk_func    (rx_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (lane_clk)
  );

  // Every gate must open while the lane is in reset, so that the synchronous
  // reset reaches the gated flops.
  clock_gate u_clock_gate (
    .clk         (lane_clk),
    .enable      (block_valid | rx_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RX RESET AND CONFIGURATION
  ilkn_lane_reset u_reset (
    .clk            (lane_clk),
    .rx_rst_n       (rx_rst_n),
    .test_mode      (test_mode),
    .lane_enable    (lane_enable),
    .rx_reset       (rx_reset),
    .crossing_reset (crossing_reset)
  );

  ilkn_lane_config u_config (
    .clk              (lane_clk),
    .reset            (rx_reset),
    .bit_order        (bit_order),
    .mf_length        (mf_length),
    .mf_length_toggle (mf_length_toggle),
    .bit_order_rx     (bit_order_rx),
    .frame_length     (frame_length)
  );

  // GEARBOX AND BLOCK LOCK
  ilkn_gearbox u_gearbox (
    .clk         (lane_clk),
    .reset       (rx_reset),
    .test_mode   (test_mode),
    .serdes_data (serdes_data),
    .bit_order   (bit_order_rx),
    .slip        (slip),
    .block       (block),
    .block_valid (block_valid)
  );

  ilkn_block_lock u_block_lock (
    .clk             (lane_clk),
    .reset           (rx_reset),
    .block_valid     (block_valid),
    .header          (block[65:64]),
    .frame_lock_loss (frame_events[3]),
    .slip            (slip),
    .block_locked    (block_locked),
    .header_error    (header_error),
    .block_lost      (block_lost),
    .locked          (locked),
    .serdes_lock     (serdes_lock),
    .serdes_relock   (serdes_relock)
  );

  // DESCRAMBLER AND META-FRAME LOCK
  ilkn_descrambler u_descrambler (
    .clk             (gated_clk),
    .block           (block),
    .next_is_zero    (next_is_zero),
    .next_is_one     (next_is_one),
    .word            (descrambled_word),
    .header          (descrambled_header),
    .scrambler_state (scrambler_state)
  );

  ilkn_frame_lock u_frame_lock (
    .clk             (gated_clk),
    .reset           (rx_reset),
    .block           (block),
    .block_locked    (block_locked),
    .header_error    (header_error),
    .block_lost      (block_lost),
    .scrambler_state (scrambler_state),
    .frame_length    (frame_length),
    .next_is_zero    (next_is_zero),
    .next_is_one     (next_is_one),
    .word_is_zero    (word_is_zero),
    .word_is_one     (word_is_one),
    .word_is_last    (word_is_last),
    .frame_locked    (frame_locked),
    .events          (frame_events)
  );

  // WORD FILTER AND CRC
  ilkn_word_filter u_word_filter (
    .clk          (gated_clk),
    .reset        (rx_reset),
    .word         (descrambled_word),
    .header       (descrambled_header),
    .word_is_zero (word_is_zero),
    .word_is_one  (word_is_one),
    .word_is_last (word_is_last),
    .frame_locked (frame_locked),
    .entry_valid  (buffer_write),
    .entry        (buffer_entry),
    .crc_error    (crc_error),
    .diag_update  (diag_update),
    .diag_status  (diag_rx)
  );

  // EVENT TOGGLES
  ilkn_event_toggle #(.EVENTS(6)) u_event_toggle (
    .clk     (gated_clk),
    .reset   (crossing_reset),
    .events  ({diag_update, frame_events[3], crc_error, frame_events[2:0]}),
    .toggles (toggles)
  );

  // ELASTIC BUFFER
  ilkn_elastic_buffer u_elastic_buffer (
    .write_clk   (gated_clk),
    .rx_clk      (lane_clk),
    .write_reset (crossing_reset),
    .test_mode   (test_mode),
    .write_valid (buffer_write),
    .write_entry (buffer_entry),
    .read_clk    (core_clk),
    .read_reset  (rx_reset_core),
    .read_enable (buffer_read),
    .read_empty  (buffer_empty),
    .read_entry  (buffer_head)
  );

  // CORE SIDE
  sync_bit u_rx_reset_sync (
    .clk      (core_clk),
    .async_in (rx_reset),
    .sync_out (rx_reset_core)
  );

  sync_bit u_block_lock_sync (
    .clk      (core_clk),
    .async_in (locked),
    .sync_out (block_lock)
  );

  sync_bit u_frame_lock_sync (
    .clk      (core_clk),
    .async_in (frame_locked),
    .sync_out (frame_locked_core)
  );

  ilkn_lane_egress u_egress (
    .clk          (core_clk),
    .core_reset   (core_reset),
    .rx_reset     (rx_reset_core),
    .lane_enable  (lane_enable),
    .frame_locked (frame_locked_core),
    .read_empty   (buffer_empty),
    .read_entry   (buffer_head),
    .read_enable  (buffer_read),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_ctrl    (lane_ctrl),
    .lane_sync    (lane_sync),
    .lane_up      (lane_up)
  );

  ilkn_lane_events u_events (
    .clk         (core_clk),
    .core_reset  (core_reset),
    .rx_reset    (rx_reset_core),
    .toggles     (toggles),
    .diag_rx     (diag_rx),
    .events      (events),
    .diag_status (diag_status)
  );

  assign rx_in_reset = rx_reset_core;

endmodule
