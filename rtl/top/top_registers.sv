// Top register block: identity, alignment status, alignment counters and the loss record.
module top_registers
  import ilkn_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             access,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,

  input  logic             aligned,
  input  logic [LANES-1:0] lanes_up,
  input  logic [LANES-1:0] lanes_enabled,
  input  logic [LANES-1:0] lanes_up_next,       // inputs of the LANES_UP flops
  input  logic [LANES-1:0] lanes_enabled_next,  // inputs of the LANES_ENABLED flops
  input  logic             aligned_next,        // input of the egress_aligned flop
  input  logic             error_event,
  input  logic             aligned_event
);

  localparam logic [31:0] ID_VALUE = 32'h494C_4B4E;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ALIGN_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LANES_UP = 8'h02;
  localparam logic [7:0] ADDR_LANES_ENABLED = 8'h03;
  localparam logic [7:0] ADDR_ALIGN_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_ALIGN_COUNT = 8'h05;
  localparam logic [7:0] ADDR_SCRATCH = 8'h06;
  localparam logic [7:0] ADDR_LANES_LOST = 8'h07;

  logic [15:0] align_errors;
  logic [15:0] align_count;
  logic [31:0] scratch;
  logic        write_access;
  logic [LANES-1:0] lanes_lost;
  logic [LANES-1:0] lanes_fall;
  logic             align_lost;
  logic             align_fall;

  assign write_access = access & write;

  // COUNTERS
  // A clear in the cycle of an event leaves the count at 1.
  always_ff @(posedge clk) begin
    if (reset)
      align_errors <= '0;
    else if (write_access && address == ADDR_ALIGN_ERRORS)
      align_errors <= {15'd0, error_event};
    else if (error_event && align_errors != 16'hFFFF)
      align_errors <= align_errors + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      align_count <= '0;
    else if (write_access && address == ADDR_ALIGN_COUNT)
      align_count <= {15'd0, aligned_event};
    else if (aligned_event && align_count != 16'hFFFF)
      align_count <= align_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      scratch <= '0;
    else if (write_access && address == ADDR_SCRATCH)
      scratch <= write_data;
  end

  // LOSS RECORD
  // A fall is taken from the inputs of the watched flops, so that the record
  // is set at the same edge as LANES_UP or egress_aligned falls. The clear
  // acts first, and the reset takes precedence over both.
  assign lanes_fall = lanes_up & ~lanes_up_next & lanes_enabled_next;
  assign align_fall = aligned & ~aligned_next;

  always_ff @(posedge clk) begin
    if (reset)
      lanes_lost <= '0;
    else if (write_access && address == ADDR_LANES_LOST)
      lanes_lost <= (lanes_lost & ~write_data[LANES-1:0]) | lanes_fall;
    else
      lanes_lost <= lanes_lost | lanes_fall;
  end

  always_ff @(posedge clk) begin
    if (reset)
      align_lost <= 1'b0;
    else if (write_access && address == ADDR_ALIGN_STATUS)
      align_lost <= (align_lost & ~write_data[1]) | align_fall;
    else
      align_lost <= align_lost | align_fall;
  end

  // READ
  always_comb begin
    case (address)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_ALIGN_STATUS:  read_data = {30'd0, align_lost, aligned};
      ADDR_LANES_UP:      read_data = 32'(lanes_up);
      ADDR_LANES_ENABLED: read_data = 32'(lanes_enabled);
      ADDR_ALIGN_ERRORS:  read_data = {16'd0, align_errors};
      ADDR_ALIGN_COUNT:   read_data = {16'd0, align_count};
      ADDR_SCRATCH:       read_data = scratch;
      ADDR_LANES_LOST:    read_data = 32'(lanes_lost);
      default:            read_data = '0;
    endcase
  end

endmodule
