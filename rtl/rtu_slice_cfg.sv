// Configuration operations, table clearing and read-back of the slice.
module rtu_slice_cfg
  import rtu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              test_mode,
  input  logic [2:0]                        slice_id,

  input  logic                              cfg_valid,
  input  logic [3:0]                        cfg_op,
  input  logic                              cfg_all,
  input  logic [2:0]                        cfg_slice,
  input  logic [7:0]                        cfg_index,
  input  logic [3:0]                        cfg_slot,
  input  logic                              cfg_raw,
  input  logic [ENTRY_W-1:0]                cfg_wdata,
  output logic                              cfg_done,
  output logic                              cfg_rdata_valid,
  output logic [31:0]                       cfg_rdata,

  output logic [SLOT_W-1:0]                 slot_kind,
  output logic [7:0]                        slot_index,
  output logic [3:0]                        desc_slot,
  output logic [DESC_W-1:0]                 desc_data,
  output logic [ENTRY_W-1:0]                entry_data,

  input  logic [SLOT_W-1:0]                 s3_kind,
  input  logic [BUCKET_BANKS*2*DESC_W-1:0]  s3_row,
  input  logic [SLOT_W-1:0]                 s7_kind,
  input  logic [ENTRY_W-1:0]                range_rdata,
  input  logic [ENTRY_W-1:0]                bitmap_rdata,
  input  logic [SLOT_W-1:0]                 s9_kind,
  input  logic [7:0]                        s9_index,
  input  logic                              drain_done,

  output logic                              clearing,
  output logic                              clear_underflow
);

  // OPERATION PORT REGISTER
  // The sequencer runs one operation at a time, so the port register also holds the operation.
  logic                 op_valid;
  logic [3:0]           op_code;
  logic                 op_all;
  logic [2:0]           op_slice;
  logic [7:0]           op_index;
  logic [3:0]           op_slot;
  logic                 op_raw;
  logic [ENTRY_W-1:0]   op_data;
  logic                 op_clk;

  rtu_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .test_mode (test_mode),
    .gated_clk (op_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= cfg_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    op_code <= cfg_op;
    op_all <= cfg_all;
    op_slice <= cfg_slice;
    op_index <= cfg_index;
    op_slot <= cfg_slot;
    op_raw <= cfg_raw;
    op_data <= cfg_wdata;
  end

  // CHECK BITS
  logic [CHECK_BITS-1:0] check_next;
  logic [CHECK_BITS-1:0] check;
  logic                  overall;

  for (genvar i = 0; i < CHECK_BITS; i++) begin : g_check
    localparam logic [DESC_DATA_W-1:0] MASK = secded_mask(i);
    assign check_next[i] = ^(op_data[DESC_DATA_W-1:0] & MASK);
  end

  always_ff @(posedge clk) begin
    check <= check_next;
    overall <= (^op_data[DESC_DATA_W-1:0]) ^ (^check_next);
  end

  assign desc_data = op_raw ? op_data : {overall, check, op_data[DESC_DATA_W-1:0]};
  assign entry_data = op_data;
  assign desc_slot = op_slot;

  // SLOT KINDS OF THE OPERATION
  // The kinds are registered from the held operation code, a cycle before the first slot
  // can go, to keep the decode out of the slot arbitration.
  logic [SLOT_W-1:0] first_next;
  logic [SLOT_W-1:0] second_next;
  logic [SLOT_W-1:0] first_kind;
  logic [SLOT_W-1:0] second_kind;
  logic              known;

  always_ff @(posedge clk) begin
    first_kind <= first_next;
    second_kind <= second_next;
  end

  always_comb begin
    first_next = SLOT_IDLE;
    second_next = SLOT_IDLE;
    known = 1'b1;
    case (op_code)
      OP_WRITE_DESC: begin
        first_next = SLOT_DESC_FETCH;
        second_next = SLOT_DESC_WRITE;
      end
      OP_READ_DESC: first_next = SLOT_DESC_READ;
      OP_WRITE_RANGE: first_next = SLOT_RANGE_WRITE;
      OP_READ_RANGE: first_next = SLOT_RANGE_READ;
      OP_WRITE_BITMAP: first_next = SLOT_BITMAP_WRITE;
      OP_READ_BITMAP: first_next = SLOT_BITMAP_READ;
      OP_REVOKE: begin
        first_next = SLOT_EPOCH_READ;
        second_next = SLOT_REVOKE;
      end
      OP_INVALIDATE: begin
        first_next = SLOT_EPOCH_READ;
        second_next = SLOT_INVALIDATE;
      end
      default: known = 1'b0;
    endcase
  end

  // TABLE CLEARING
  logic       clear_issue;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_issue <= 1'b1;
      clear_row <= '0;
      clearing <= 1'b1;
    end else begin
      if (clear_issue) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'hff) begin
          clear_issue <= 1'b0;
        end
      end
      if ((s9_kind == SLOT_CLEAR) && (s9_index == 8'hff)) begin
        clearing <= 1'b0;
      end
    end
  end

  // OPERATION SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SECOND,
    WAIT,
    BEATS
  } state_t;

  state_t            state;
  logic [1:0]        beat;
  logic              addressed;
  logic              finish;
  logic              capture;
  logic [SLOT_W-1:0] last_kind;
  logic              epoch_op;

  assign addressed = op_valid && (op_all || (op_slice == slice_id));
  assign last_kind = (second_kind != SLOT_IDLE) ? second_kind : first_kind;
  assign epoch_op = (op_code == OP_REVOKE) || (op_code == OP_INVALIDATE);

  always_comb begin
    capture = 1'b0;
    case (op_code)
      OP_READ_DESC: capture = (s3_kind == SLOT_DESC_READ);
      OP_READ_RANGE: capture = (s7_kind == SLOT_RANGE_READ);
      OP_READ_BITMAP: capture = (s7_kind == SLOT_BITMAP_READ);
      default: capture = 1'b0;
    endcase
  end

  always_comb begin
    slot_kind = SLOT_IDLE;
    slot_index = op_index;
    if (clear_issue) begin
      slot_kind = SLOT_CLEAR;
      slot_index = clear_row;
    end else if ((state == FIRST) && !clearing) begin
      slot_kind = first_kind;
    end else if (state == SECOND) begin
      slot_kind = second_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      beat <= '0;
      finish <= 1'b0;
      clear_underflow <= 1'b0;
    end else begin
      finish <= 1'b0;
      clear_underflow <= 1'b0;
      case (state)
        IDLE: begin
          if (addressed) begin
            if (known) begin
              state <= FIRST;
            end else begin
              finish <= 1'b1;
              clear_underflow <= (op_code == OP_CLEAR_STATUS);
            end
          end
        end
        FIRST: begin
          if (!clearing) begin
            state <= (second_kind != SLOT_IDLE) ? SECOND : WAIT;
          end
        end
        SECOND: begin
          state <= WAIT;
        end
        WAIT: begin
          if (capture) begin
            state <= BEATS;
            beat <= '0;
          end else if (epoch_op ? drain_done : (s9_kind == last_kind)) begin
            state <= IDLE;
            finish <= 1'b1;
          end
        end
        BEATS: begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // READ DATA
  logic [ENTRY_W-1:0] read_word;
  logic [ENTRY_W-1:0] read_hold;
  logic               read_clk;

  always_comb begin
    read_word = (op_code == OP_READ_BITMAP) ? bitmap_rdata : range_rdata;
    if (op_code == OP_READ_DESC) begin
      read_word = '0;
      for (int s = 0; s < DESC_PER_BUCKET; s++) begin
        if (op_slot == 4'(s)) begin
          read_word = s3_row[s*DESC_W +: DESC_W];
        end
      end
    end
  end

  rtu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture && (state == WAIT)),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_word;
  end

  // OUTPUT REGISTERS
  logic beat_clk;

  rtu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (state == BEATS),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    cfg_rdata <= read_hold[beat*32 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_rdata_valid <= 1'b0;
    end else begin
      cfg_done <= finish || ((state == BEATS) && (beat == 2'd3));
      cfg_rdata_valid <= (state == BEATS);
    end
  end

endmodule
