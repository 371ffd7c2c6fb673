// Register port on the management clock and its handshake into the core clock.
module rtu_cfg_bridge
  import rtu_pkg::*;
(
  // management side
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,        // one cycle per access, the fields below are held
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata         // the cycle after reg_valid
);

  localparam int FLUSH = 3;             // cycles after a reset before a synchronized value is used

  // CROSSING SIGNALS
  logic        request;                 // management to core
  logic        request_tag;
  logic        acknowledge;             // core to management
  logic        acknowledge_tag;
  logic        core_ready;
  logic [31:0] core_rdata;              // held with the acknowledge, not reset

  // MANAGEMENT DOMAIN
  typedef enum logic [2:0] {
    MGMT_FLUSH,
    MGMT_WAIT_IDLE,
    MGMT_IDLE,
    MGMT_LAUNCH,
    MGMT_WAIT,
    MGMT_ACK
  } mgmt_state_t;

  mgmt_state_t mgmt_state;
  logic [1:0]  mgmt_flush;
  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;
  logic        held_we;                 // not reset
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_reset_seen;
  logic        refused_access;

  logic        ack_sync;
  logic        ack_tag_sync;
  logic        ready_sync;
  logic        core_in_reset;
  logic        ack_matches;

  rtu_sync u_ack_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  rtu_sync u_ack_tag_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (acknowledge_tag),
    .q     (ack_tag_sync)
  );

  rtu_sync u_ready_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  assign core_in_reset = !ready_sync;
  assign ack_matches = ack_sync & (ack_tag_sync == request_tag);

  // address decode
  // Every address other than ID and MGMT_STATUS is served by the core, unmapped ones included.
  logic is_id;
  logic is_mgmt_status;
  logic launch;

  always_comb begin
    is_id = addr_pin[15:2] == ADDR_ID[15:2];
    is_mgmt_status = addr_pin[15:2] == ADDR_MGMT_STATUS[15:2];
    launch = (mgmt_state == MGMT_IDLE) & req_pin & !is_id & !is_mgmt_status & !core_in_reset & !ack_sync;
  end

  // pin registers
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= cfg_req;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    we_pin <= cfg_we;
    addr_pin <= cfg_addr;
    wdata_pin <= cfg_wdata;
  end

  // held access
  always_ff @(posedge mgmt_clk) begin
    if (launch) begin
      held_we <= we_pin;
      held_addr <= addr_pin;
      held_wdata <= wdata_pin;
    end
  end

  // The tag changes a cycle before the request rises, so the core side samples a settled tag.
  // It is reset with the request, so that no control output is unknown after a register read.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request_tag <= 1'b0;
    end else if (launch) begin
      request_tag <= !request_tag;
    end
  end

  // status
  // The synchronizers read their reset values during the flush, which says nothing about the core.
  // core_reset_seen comes out of reset set, because this side cannot tell whether the core was reset meanwhile.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      core_reset_seen <= 1'b1;
      refused_access <= 1'b0;
    end else begin
      if (mgmt_state != MGMT_FLUSH && core_in_reset) begin
        core_reset_seen <= 1'b1;
      end else if (mgmt_state == MGMT_IDLE && req_pin && is_mgmt_status && we_pin && wdata_pin[1]) begin
        core_reset_seen <= 1'b0;
      end

      if ((mgmt_state == MGMT_IDLE && req_pin && !is_id && !is_mgmt_status && core_in_reset)
          || (mgmt_state == MGMT_WAIT && !ack_matches && core_in_reset)) begin
        refused_access <= 1'b1;
      end else if (mgmt_state == MGMT_IDLE && req_pin && is_mgmt_status && we_pin && wdata_pin[2]) begin
        refused_access <= 1'b0;
      end
    end
  end

  // handshake
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_state <= MGMT_FLUSH;
      mgmt_flush <= '0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (mgmt_state)
        MGMT_FLUSH: begin
          mgmt_flush <= mgmt_flush + 2'd1;
          if (mgmt_flush == 2'(FLUSH - 1)) begin
            mgmt_state <= MGMT_WAIT_IDLE;
          end
        end

        MGMT_WAIT_IDLE: begin
          if (!ack_sync) begin
            mgmt_state <= MGMT_IDLE;
          end
        end

        MGMT_IDLE: begin
          if (launch) begin
            mgmt_state <= MGMT_LAUNCH;
          end else if (req_pin && (is_id || is_mgmt_status || core_in_reset)) begin
            cfg_rdata <= '0;
            if (is_id && !we_pin) begin
              cfg_rdata <= ID_VALUE;
            end
            if (is_mgmt_status && !we_pin) begin
              cfg_rdata <= {29'd0, refused_access, core_reset_seen, core_in_reset};
            end
            cfg_ack <= 1'b1;
            mgmt_state <= MGMT_ACK;
          end
        end

        MGMT_LAUNCH: begin
          request <= 1'b1;
          mgmt_state <= MGMT_WAIT;
        end

        MGMT_WAIT: begin
          if (ack_matches) begin
            cfg_rdata <= held_we ? '0 : core_rdata;
            request <= 1'b0;
            cfg_ack <= 1'b1;
            mgmt_state <= MGMT_ACK;
          end else if (core_in_reset) begin
            cfg_rdata <= '0;
            request <= 1'b0;
            cfg_ack <= 1'b1;
            mgmt_state <= MGMT_ACK;
          end
        end

        MGMT_ACK: begin
          if (!req_pin) begin
            cfg_ack <= 1'b0;
            mgmt_state <= MGMT_IDLE;
          end
        end

        default: begin
          mgmt_state <= MGMT_FLUSH;
        end
      endcase
    end
  end

  // CORE DOMAIN
  typedef enum logic [2:0] {
    CORE_FLUSH,
    CORE_WAIT_IDLE,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  core_flush;
  logic        req_sync;
  logic        req_tag_sync;

  rtu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (req_sync)
  );

  rtu_sync u_req_tag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_tag),
    .q     (req_tag_sync)
  );

  // A request still high from before the reset keeps core_ready low until the management
  // side refuses it and drops the request, so it is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_FLUSH;
      core_flush <= '0;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_tag <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      case (core_state)
        CORE_FLUSH: begin
          core_flush <= core_flush + 2'd1;
          if (core_flush == 2'(FLUSH - 1)) begin
            core_state <= CORE_WAIT_IDLE;
          end
        end

        CORE_WAIT_IDLE: begin
          if (!req_sync) begin
            core_ready <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (req_sync) begin
            acknowledge_tag <= req_tag_sync;
            reg_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end

        // A request dropped by a management reset ends the access without an acknowledge, so that
        // the acknowledge never meets the next access, which may carry the same tag after that reset.
        CORE_ACCESS: begin
          reg_valid <= 1'b0;
          if (req_sync) begin
            core_state <= CORE_READ;
          end else begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_READ: begin
          if (req_sync) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_ACK: begin
          if (!req_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_FLUSH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_READ) begin
      core_rdata <= reg_rdata;
    end
  end

  assign reg_we = held_we;
  assign reg_addr = held_addr;
  assign reg_wdata = held_wdata;

endmodule
