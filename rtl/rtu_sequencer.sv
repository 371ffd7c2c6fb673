// Core registers and the table operations sent to the slices.
module rtu_sequencer
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // register access
  input  logic                        reg_valid,
  input  logic                        reg_we,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata,

  // static controls
  output logic [5:0]                  ctl_bucket_shift,
  output logic [5:0]                  ctl_interleave,

  // configuration bus
  output logic                        cfg_valid,
  output logic [3:0]                  cfg_op,
  output logic                        cfg_all,
  output logic [2:0]                  cfg_slice,
  output logic [7:0]                  cfg_index,
  output logic [3:0]                  cfg_slot,
  output logic                        cfg_raw,
  output logic [127:0]                cfg_wdata,
  input  logic [NUM_SLICES-1:0]       cfg_done,
  input  logic [NUM_SLICES-1:0]       cfg_rdata_valid,
  input  logic [31:0]                 cfg_rdata,        // of the slice whose valid is set

  // slice status
  input  logic [NUM_SLICES-1:0]       stat_clearing,
  input  logic [NUM_SLICES-1:0]       stat_underflow
);

  // REGISTERS
  logic [3:0][31:0]            data;
  logic [3:0][31:0]            read_data;
  logic [1:0]                  beat;
  logic                        busy;
  logic                        done;
  logic                        error;
  logic                        refused;
  logic [NUM_SLICES-1:0]       waiting;          // slices yet to finish
  logic [3:0]                  status_op;        // last command taken, rejected ones too
  logic [7:0]                  status_index;
  logic [2:0]                  status_slice;
  logic [NUM_SLICES-1:0]       clearing_seen;
  logic [NUM_SLICES-1:0]       underflow_seen;

  // DECODE
  logic write_control;
  logic write_data;
  logic write_command;
  logic write_command_status;

  always_comb begin
    write_control = reg_valid & reg_we & (reg_addr[15:2] == ADDR_CONTROL[15:2]);
    write_data = reg_valid & reg_we & (reg_addr[15:4] == ADDR_DATA0[15:4]);
    write_command = reg_valid & reg_we & (reg_addr[15:2] == ADDR_COMMAND[15:2]);
    write_command_status = reg_valid & reg_we & (reg_addr[15:2] == ADDR_COMMAND_STATUS[15:2]);
  end

  // CONTROL
  logic [5:0] new_shift;
  logic [5:0] new_interleave;

  assign new_shift = reg_wdata[5:0];
  assign new_interleave = reg_wdata[13:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bucket_shift <= '0;
      ctl_interleave <= 6'(INTERLEAVE_MIN);
    end else if (write_control
                 && new_shift <= 6'(BUCKET_SHIFT_MAX)
                 && new_interleave >= 6'(INTERLEAVE_MIN)
                 && new_interleave <= 6'(INTERLEAVE_MAX)) begin
      ctl_bucket_shift <= new_shift;
      ctl_interleave <= new_interleave;
    end
  end

  // STAGING DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= '0;
    end else if (write_data) begin
      data[reg_addr[3:2]] <= reg_wdata;
    end
  end

  assign cfg_wdata = data;

  // COMMAND CHECK
  logic [3:0]          new_op;
  logic [2:0]          new_slice;
  logic [7:0]          new_index;
  logic [3:0]          new_slot;
  logic [LINE_W-1:0]   pool_offset;
  logic [LINE_W-1:0]   interleave_mask;
  logic                desc_op;
  logic                command_error;

  assign new_op = reg_wdata[3:0];
  assign new_slice = reg_wdata[6:4];
  assign new_index = reg_wdata[15:8];
  assign new_slot = reg_wdata[19:16];
  assign pool_offset = {data[1][RANGE_OFFSET_LSB + LINE_W - 33:0], data[0][31:RANGE_OFFSET_LSB]};

  always_comb begin
    for (int i = 0; i < LINE_W; i++) begin
      interleave_mask[i] = 6'(i) < ctl_interleave;
    end
    desc_op = (new_op == OP_WRITE_DESC) | (new_op == OP_READ_DESC);
    command_error = 1'b0;
    if (new_op == 4'd0 || new_op > OP_CLEAR_STATUS) begin
      command_error = 1'b1;
    end
    if (desc_op && (new_slot >= 4'(DESC_PER_BUCKET) || new_index > 8'd63)) begin
      command_error = 1'b1;
    end
    if (new_op == OP_WRITE_RANGE && data[0][RANGE_VALID] && (pool_offset & interleave_mask) != '0) begin
      command_error = 1'b1;
    end
  end

  // COMMAND AND STATUS
  // A command is sent the cycle after it is accepted. Broadcast operations wait for all
  // slices, so revoke and invalidate finish only when every slice has drained. A command
  // that fails its checks shows in the status but leaves COMMAND as it was.
  logic [NUM_SLICES-1:0] still_waiting;

  assign still_waiting = waiting & ~cfg_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_op <= '0;
      cfg_all <= 1'b0;
      cfg_slice <= '0;
      cfg_index <= '0;
      cfg_slot <= '0;
      cfg_raw <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      refused <= 1'b0;
      waiting <= '0;
      beat <= '0;
      status_op <= '0;
      status_index <= '0;
      status_slice <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (write_command && busy) begin
        refused <= 1'b1;
      end else if (write_command) begin
        status_op <= new_op;
        status_index <= new_index;
        status_slice <= new_slice;
        beat <= '0;
        error <= command_error;
        done <= command_error;
        if (!command_error) begin
          cfg_op <= new_op;
          cfg_slice <= new_slice;
          cfg_index <= new_index;
          cfg_slot <= new_slot;
          cfg_raw <= reg_wdata[20];
          cfg_all <= (new_op == OP_WRITE_RANGE) | (new_op == OP_REVOKE)
                   | (new_op == OP_INVALIDATE) | (new_op == OP_CLEAR_STATUS);
          busy <= 1'b1;
          cfg_valid <= 1'b1;
          if ((new_op == OP_WRITE_RANGE) || (new_op == OP_REVOKE)
              || (new_op == OP_INVALIDATE) || (new_op == OP_CLEAR_STATUS)) begin
            waiting <= '1;
          end else begin
            waiting <= NUM_SLICES'(1) << new_slice;
          end
        end
      end else if (busy) begin
        waiting <= still_waiting;
        if (cfg_rdata_valid[cfg_slice]) begin
          beat <= beat + 2'd1;
        end
        if (still_waiting == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
      if (write_command_status && reg_wdata[3]) begin
        refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (busy && cfg_rdata_valid[cfg_slice]) begin
      read_data[beat] <= cfg_rdata;
    end
  end

  // SLICE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_seen <= '1;
      underflow_seen <= '0;
    end else begin
      clearing_seen <= stat_clearing;
      underflow_seen <= stat_underflow;
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid) begin
      reg_rdata <= '0;
      case (reg_addr[15:2])
        ADDR_CONTROL[15:2]: reg_rdata <= {18'd0, ctl_interleave, 2'd0, ctl_bucket_shift};
        ADDR_CORE_STATUS[15:2]: reg_rdata <= {16'd0, underflow_seen, clearing_seen};
        ADDR_DATA0[15:2]: reg_rdata <= data[0];
        ADDR_DATA0[15:2] + 14'd1: reg_rdata <= data[1];
        ADDR_DATA0[15:2] + 14'd2: reg_rdata <= data[2];
        ADDR_DATA0[15:2] + 14'd3: reg_rdata <= data[3];
        ADDR_COMMAND[15:2]: reg_rdata <= {11'd0, cfg_raw, cfg_slot, cfg_index, 1'b0, cfg_slice, cfg_op};
        ADDR_COMMAND_STATUS[15:2]: reg_rdata <= {13'd0, status_slice, status_index, status_op, refused, error, done, busy};
        ADDR_RDATA0[15:2]: reg_rdata <= read_data[0];
        ADDR_RDATA0[15:2] + 14'd1: reg_rdata <= read_data[1];
        ADDR_RDATA0[15:2] + 14'd2: reg_rdata <= read_data[2];
        ADDR_RDATA0[15:2] + 14'd3: reg_rdata <= read_data[3];
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
