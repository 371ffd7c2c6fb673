// Field positions, codes and sizes shared by every unit of the translation unit.
package rtu_pkg;

  // SIZING
  localparam int DESC_PER_BUCKET = 10;             // descriptors per bucket, even, 2 to 12 (the plan: 10)
  localparam int BUCKET_BANKS    = DESC_PER_BUCKET / 2;
  localparam int NUM_SLICES      = 8;
  localparam int NUM_CHANNELS    = 8;

  localparam int LINE_W   = 46;
  localparam int HREQ_W   = 96;
  localparam int REJ_W    = 24;
  localparam int CREQ_W   = 88;
  localparam int CPL_W    = 24;
  localparam int CTAG_W   = 20;
  localparam int DESC_W   = 128;
  localparam int ENTRY_W  = 128;

  // QUEUE DEPTHS AND CREDITS
  localparam int INGRESS_DEPTH   = 16;             // host request buffer in each slice
  localparam int EGRESS_DEPTH    = 16;             // each of the two egress queues of a slice
  localparam int VOQ_DEPTH       = 7;              // crossbar queue per slice and channel
  localparam int CPL_DEPTH       = 8;              // completion queue per channel and slice
  localparam int LINK_CREDIT_MAX = 31;             // most credits a link partner may grant
  localparam int INIT_CREDIT_DELAY = 16;           // cycles after reset before initial credits
  localparam int OUTSTANDING_MAX = 1023;           // admission bound per slice
  localparam int COUNT_W         = 10;

  // HOST REQUEST (96)
  localparam int HREQ_OP      = 0;                 // 0 read, 1 write
  localparam int HREQ_LEN_LSB = 1;                 // length in lines minus one
  localparam int HREQ_LEN_W   = 6;
  localparam int HREQ_TAG_LSB = 7;
  localparam int HREQ_TAG_W   = 12;
  localparam int HREQ_LINE_LSB = 19;               // first line, bits 64:19

  // REJECT (24)
  localparam int REJ_TAG_LSB    = 0;
  localparam int REJ_REASON_LSB = 12;
  localparam int REJ_RANGE_LSB  = 16;

  localparam logic [3:0] REASON_WRAP          = 4'd1;
  localparam logic [3:0] REASON_CROSS_4K      = 4'd2;
  localparam logic [3:0] REASON_ECC           = 4'd3;
  localparam logic [3:0] REASON_MISS          = 4'd4;
  localparam logic [3:0] REASON_PERMISSION    = 4'd5;
  localparam logic [3:0] REASON_RANGE_INVALID = 4'd6;
  localparam logic [3:0] REASON_NOT_OWNER     = 4'd7;
  localparam logic [3:0] REASON_CHUNK_RANGE   = 4'd8;
  localparam logic [3:0] REASON_CHUNK_DENIED  = 4'd9;

  // COMPLETION TAG (20)
  localparam int CTAG_HOST_TAG_LSB = 0;            // 11:0
  localparam int CTAG_PARITY       = 12;
  localparam int CTAG_GROUP_LSB    = 13;           // 16:13
  localparam int CTAG_SLICE_LSB    = 17;           // 19:17

  // CHANNEL REQUEST (88)
  localparam int CREQ_OP       = 0;
  localparam int CREQ_LEN_LSB  = 1;
  localparam int CREQ_LINE_LSB = 7;                // translated first line, 52:7
  localparam int CREQ_TAG_LSB  = 53;               // completion tag, 72:53
  localparam int CREQ_EPOCH_LSB = 73;              // 80:73

  // COMPLETION (24)
  localparam int CPL_TAG_LSB    = 0;
  localparam int CPL_STATUS_LSB = 20;

  // DESCRIPTOR (128, two to a bucket bank row)
  localparam int DESC_VALID     = 0;
  localparam int DESC_BASE_LSB  = 1;               // 46:1
  localparam int DESC_BOUND_LSB = 47;              // 92:47, inclusive
  localparam int DESC_RANGE_LSB = 93;              // 100:93
  localparam int DESC_READ      = 101;
  localparam int DESC_WRITE     = 102;
  localparam int DESC_DATA_W    = 120;             // 119:103 reserved
  localparam int DESC_CHECK_LSB = 120;             // 127:120

  // RANGE TABLE ENTRY (128, bank 0 holds 63:0)
  localparam int RANGE_VALID      = 0;
  localparam int RANGE_OFFSET_LSB = 1;             // 46:1
  localparam int RANGE_OWNER_LSB  = 47;            // 49:47
  localparam int RANGE_EPOCH_LSB  = 50;            // 57:50
  localparam int RANGE_SHIFT_LSB  = 58;            // 62:58

  // REGISTERS (byte addresses, bits 1:0 ignored)
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_MGMT_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0010;
  localparam logic [15:0] ADDR_CORE_STATUS    = 16'h0014;
  localparam logic [15:0] ADDR_DATA0          = 16'h0020;
  localparam logic [15:0] ADDR_COMMAND        = 16'h0030;
  localparam logic [15:0] ADDR_COMMAND_STATUS = 16'h0034;
  localparam logic [15:0] ADDR_RDATA0         = 16'h0040;

  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  // COMMAND OPERATIONS
  localparam logic [3:0] OP_WRITE_DESC   = 4'd1;
  localparam logic [3:0] OP_READ_DESC    = 4'd2;
  localparam logic [3:0] OP_WRITE_RANGE  = 4'd3;
  localparam logic [3:0] OP_READ_RANGE   = 4'd4;
  localparam logic [3:0] OP_WRITE_BITMAP = 4'd5;
  localparam logic [3:0] OP_READ_BITMAP  = 4'd6;
  localparam logic [3:0] OP_REVOKE       = 4'd7;
  localparam logic [3:0] OP_INVALIDATE   = 4'd8;
  localparam logic [3:0] OP_CLEAR_STATUS = 4'd9;

  localparam int BUCKET_SHIFT_MAX = 40;
  localparam int INTERLEAVE_MIN   = 6;
  localparam int INTERLEAVE_MAX   = 43;

  // PIPELINE SLOT KINDS
  localparam int SLOT_W = 4;
  localparam logic [SLOT_W-1:0] SLOT_IDLE         = 4'd0;
  localparam logic [SLOT_W-1:0] SLOT_LOOKUP       = 4'd1;
  localparam logic [SLOT_W-1:0] SLOT_DESC_READ    = 4'd2;
  localparam logic [SLOT_W-1:0] SLOT_DESC_FETCH   = 4'd3;   // read half of a descriptor write
  localparam logic [SLOT_W-1:0] SLOT_DESC_WRITE   = 4'd4;
  localparam logic [SLOT_W-1:0] SLOT_RANGE_READ   = 4'd5;
  localparam logic [SLOT_W-1:0] SLOT_RANGE_WRITE  = 4'd6;
  localparam logic [SLOT_W-1:0] SLOT_BITMAP_READ  = 4'd7;
  localparam logic [SLOT_W-1:0] SLOT_BITMAP_WRITE = 4'd8;
  localparam logic [SLOT_W-1:0] SLOT_EPOCH_READ   = 4'd9;   // first slot of revoke and invalidate
  localparam logic [SLOT_W-1:0] SLOT_REVOKE       = 4'd10;
  localparam logic [SLOT_W-1:0] SLOT_INVALIDATE   = 4'd11;
  localparam logic [SLOT_W-1:0] SLOT_CLEAR        = 4'd12;

  // SEC-DED CODE
  localparam int CHECK_BITS = 7;

  function automatic logic [CHECK_BITS-1:0] secded_position(input int data_bit);
    logic [CHECK_BITS-1:0] result;
    int found;
    result = '0;
    found = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == data_bit) begin
          result = CHECK_BITS'(position);
        end
        found++;
      end
    end
    return result;
  endfunction

  function automatic logic [DESC_DATA_W-1:0] secded_mask(input logic [2:0] check_bit);
    logic [DESC_DATA_W-1:0] mask;
    logic [CHECK_BITS-1:0] position;
    for (int j = 0; j < DESC_DATA_W; j++) begin
      position = secded_position(j);
      mask[j] = position[check_bit];
    end
    return mask;
  endfunction

  // TOP LEVEL
  localparam int CREQ_STORED_W = CREQ_EPOCH_LSB + 8;    // channel request bits kept in a queue, 87:81 are zero
  localparam int CPL_INFO_W    = 5;                     // {group, parity} sent to a slice per completion

endpackage
