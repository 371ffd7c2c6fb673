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

  localparam int SETTLE = 3;            // synchronizer depth plus one

  // MANAGEMENT DOMAIN
  typedef enum logic [2:0] {
    MGMT_START,
    MGMT_IDLE,
    MGMT_LAUNCH,
    MGMT_WAIT,
    MGMT_ACK
  } mgmt_state_t;

  mgmt_state_t mgmt_state;
  logic [1:0]  mgmt_settle;
  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;
  logic        held_we;                 // held for the core side, not reset
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        request;
  logic        request_tag;
  logic        core_reset_seen;
  logic        refused_access;
  logic        reset_noted;             // the core may leave its held state

  logic        ack_sync;
  logic        ack_tag_sync;
  logic        core_in_reset;
  logic        ack_matches;

  // core side signals seen by the management side
  logic        acknowledge;
  logic        acknowledge_tag;
  logic        core_held;
  logic [31:0] core_rdata;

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

  // The flag is high while the core is held, so the synchronizer reads "running" while it
  // fills after a management reset and never reports a core reset that did not happen.
  rtu_sync u_held_sync (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .d     (core_held),
    .q     (core_in_reset)
  );
  assign ack_matches = ack_sync & (ack_tag_sync == request_tag);

  // address decode
  logic is_id;
  logic is_mgmt_status;
  logic is_core;

  always_comb begin
    is_id = addr_pin[15:2] == ADDR_ID[15:2];
    is_mgmt_status = addr_pin[15:2] == ADDR_MGMT_STATUS[15:2];
    is_core = (addr_pin[15:2] == ADDR_CONTROL[15:2])
            | (addr_pin[15:2] == ADDR_CORE_STATUS[15:2])
            | (addr_pin[15:4] == ADDR_DATA0[15:4])
            | (addr_pin[15:2] == ADDR_COMMAND[15:2])
            | (addr_pin[15:2] == ADDR_COMMAND_STATUS[15:2])
            | (addr_pin[15:4] == ADDR_RDATA0[15:4]);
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

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_state == MGMT_IDLE) begin
      held_we <= we_pin;
      held_addr <= addr_pin;
      held_wdata <= wdata_pin;
    end
  end

  // handshake
  // The tag toggles a full cycle before the request rises, so the core side always samples
  // a settled tag. On leaving reset the tag takes the last echoed value, so that the next
  // request differs from any acknowledge still in flight.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_state <= MGMT_START;
      mgmt_settle <= '0;
      request <= 1'b0;
      request_tag <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      core_reset_seen <= 1'b0;
      refused_access <= 1'b0;
      reset_noted <= 1'b0;
    end else begin
      reset_noted <= core_in_reset;
      if (core_in_reset) begin
        core_reset_seen <= 1'b1;
      end

      case (mgmt_state)
        MGMT_START: begin
          if (mgmt_settle != 2'(SETTLE)) begin
            mgmt_settle <= mgmt_settle + 2'd1;
          end else if (!ack_sync) begin
            request_tag <= ack_tag_sync;
            mgmt_state <= MGMT_IDLE;
          end
        end

        MGMT_IDLE: begin
          if (req_pin) begin
            if (is_id) begin
              cfg_rdata <= we_pin ? '0 : ID_VALUE;
              cfg_ack <= 1'b1;
              mgmt_state <= MGMT_ACK;
            end else if (is_mgmt_status) begin
              if (we_pin) begin
                cfg_rdata <= '0;
                if (wdata_pin[1]) begin
                  core_reset_seen <= core_in_reset;
                end
                if (wdata_pin[2]) begin
                  refused_access <= 1'b0;
                end
              end else begin
                cfg_rdata <= {29'd0, refused_access, core_reset_seen, core_in_reset};
              end
              cfg_ack <= 1'b1;
              mgmt_state <= MGMT_ACK;
            end else if (is_core && core_in_reset) begin
              cfg_rdata <= '0;
              refused_access <= 1'b1;
              cfg_ack <= 1'b1;
              mgmt_state <= MGMT_ACK;
            end else if (is_core) begin
              if (!ack_sync) begin
                request_tag <= !request_tag;
                mgmt_state <= MGMT_LAUNCH;
              end
            end else begin
              cfg_rdata <= '0;
              cfg_ack <= 1'b1;
              mgmt_state <= MGMT_ACK;
            end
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
            refused_access <= 1'b1;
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
          mgmt_state <= MGMT_START;
        end
      endcase
    end
  end

  // CORE DOMAIN
  typedef enum logic [2:0] {
    CORE_START,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_READ,
    CORE_RAISE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  core_settle;
  logic        req_sync;
  logic        req_tag_sync;
  logic        noted_sync;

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

  rtu_sync u_noted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_noted),
    .q     (noted_sync)
  );

  // After its reset the core stays held until the management side has seen it held and the
  // request is low. A short core reset is therefore always reported, and a request left over
  // from before the reset is refused by the management side, never run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_START;
      core_settle <= '0;
      core_held <= 1'b1;
      acknowledge <= 1'b0;
      acknowledge_tag <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      case (core_state)
        CORE_START: begin
          if (core_settle != 2'(SETTLE)) begin
            core_settle <= core_settle + 2'd1;
          end else if (!req_sync && noted_sync) begin
            core_held <= 1'b0;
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

        CORE_ACCESS: begin
          reg_valid <= 1'b0;
          core_state <= CORE_READ;
        end

        CORE_READ: begin
          core_state <= CORE_RAISE;
        end

        CORE_RAISE: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACK;
        end

        CORE_ACK: begin
          if (!req_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_START;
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
