// Register port: reg_clk handshake, crossing to core_clk and the group csr buses.
module register_port
  import ilkn_pkg::*;
(
  input  logic                    register_clock,
  input  logic                    register_reset_n,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    core_clock,
  input  logic                    core_reset,
  output logic                    top_access,
  output logic                    top_write,
  output logic [7:0]              top_address,
  output logic [31:0]             top_write_data,
  input  logic [31:0]             top_read_data,

  output logic [GROUPS-1:0]       csr_sel,
  output logic [GROUPS-1:0]       csr_write,
  output logic [GROUPS-1:0][7:0]  csr_addr,
  output logic [GROUPS-1:0][31:0] csr_wdata,
  input  logic [GROUPS-1:0]       csr_ack,
  input  logic [GROUPS-1:0][31:0] csr_rdata
);

  // REGISTER CLOCK SIDE
  // request falls as soon as done is seen, not when cfg_req falls. The
  // minimum core reset outlasts that round trip, so a core that is reset
  // never serves again a request whose acknowledge has already been taken.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_DRAIN
  } port_state_t;

  port_state_t port_state;
  logic        cfg_req_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic        request;
  logic        done;
  logic        done_sync;
  logic [31:0] core_read_data;

  always_ff @(posedge register_clock) begin
    if (!register_reset_n) begin
      port_state <= PORT_IDLE;
      cfg_req_q <= 1'b0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_req_q <= cfg_req;
      case (port_state)
        PORT_IDLE: begin
          if (cfg_req_q && !cfg_ack && !done_sync) begin
            request <= 1'b1;
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (done_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= core_read_data;
            port_state <= PORT_DRAIN;
          end
        end
        default: begin
          if (!done_sync)
            port_state <= PORT_IDLE;
        end
      endcase
      if (cfg_ack && !cfg_req_q) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= '0;
      end
    end
  end

  // The request fields are held from the cycle request rises until the port
  // is idle again, which qualifies them for the core side.
  always_ff @(posedge register_clock) begin
    if (port_state == PORT_IDLE) begin
      write_q <= cfg_write;
      address_q <= cfg_addr;
      write_data_q <= cfg_wdata;
    end
  end

  // CROSSINGS
  logic request_sync;

  sync_bit u_request_sync (
    .clk      (core_clock),
    .async_in (request),
    .sync_out (request_sync)
  );

  sync_bit u_done_sync (
    .clk      (register_clock),
    .async_in (done),
    .sync_out (done_sync)
  );

  // CORE CLOCK SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_GROUP,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_write_data;
  logic        target_top;
  logic        target_group;
  logic [1:0]  group;

  assign target_top = core_address[11:8] == 4'h0;
  assign target_group = core_address[11:10] == 2'b01;
  assign group = core_address[9:8];

  always_ff @(posedge core_clock) begin
    if (core_state == CORE_IDLE && request_sync) begin
      core_write <= write_q;
      core_address <= address_q;
      core_write_data <= write_data_q;
    end
  end

  logic [GROUPS-1:0]       csr_ack_q;
  logic [GROUPS-1:0][31:0] csr_rdata_q;

  // core_read_data keeps its value through a core reset. The register side
  // can still see the done of an access that the reset caught, and takes
  // the data with it.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      done <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync)
            core_state <= CORE_DECODE;
        end
        CORE_DECODE: begin
          if (target_group) begin
            core_state <= CORE_GROUP;
          end else begin
            core_read_data <= target_top && !core_write ? top_read_data : '0;
            done <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_GROUP: begin
          if (csr_ack_q[group]) begin
            core_read_data <= csr_rdata_q[group];
            done <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            done <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign top_access = core_state == CORE_DECODE && target_top;
  assign top_write = core_write;
  assign top_address = core_address[7:0];
  assign top_write_data = core_write_data;

  // GROUP CSR BUSES
  // One register stage on each side of every group's edge.
  for (genvar index = 0; index < GROUPS; index++) begin : g_group_bus
    logic selected;

    assign selected = core_state == CORE_DECODE && target_group && group == index;

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        csr_sel[index] <= 1'b0;
        csr_write[index] <= 1'b0;
        csr_ack_q[index] <= 1'b0;
      end else begin
        csr_sel[index] <= selected;
        csr_ack_q[index] <= csr_ack[index];
        if (selected)
          csr_write[index] <= core_write;
      end
    end

    // A partition register is at most 22 bits wide and its upper read
    // bits are tied to 0, so they are not taken.
    always_ff @(posedge core_clock) begin
      csr_rdata_q[index] <= {10'd0, csr_rdata[index][21:0]};
      if (selected) begin
        csr_addr[index] <= core_address[7:0];
        csr_wdata[index] <= core_write_data;
      end
    end
  end

endmodule
