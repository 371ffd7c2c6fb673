// Chunk indices, offset add, ownership checks and the reject decision.
module rtu_translate
  import rtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_mode,
  input  logic [2:0]                 slice_id,
  input  logic [5:0]                 interleave,

  input  logic [SLOT_W-1:0]          s6_kind,
  input  logic [7:0]                 s6_index,
  input  logic                       s6_op,
  input  logic [5:0]                 s6_length,
  input  logic [11:0]                s6_tag,
  input  logic [LINE_W-1:0]          s6_first,
  input  logic [5:0]                 s6_last_low,
  input  logic                       s6_wrap,
  input  logic                       s6_cross,
  input  logic                       s6_hit,
  input  logic                       s6_error,
  input  logic [7:0]                 s6_range,
  input  logic                       s6_read,
  input  logic                       s6_write,
  input  logic [LINE_W-1:0]          s6_base,

  input  logic [LINE_W-1:INTERLEAVE_MIN] bank_offset,  // range table output, valid in S7
  input  logic [4:0]                 bank_shift,
  input  logic [RANGE_SHIFT_LSB+4:0] s8_range,
  input  logic [ENTRY_W-1:0]         s8_bitmap,

  output logic [SLOT_W-1:0]          s7_kind,
  output logic [3:0]                 s8_group,

  output logic [SLOT_W-1:0]          s9_kind,
  output logic [7:0]                 s9_index,
  output logic                       s9_accept,
  output logic                       s9_reject,
  output logic                       s9_op,
  output logic [5:0]                 s9_length,
  output logic [11:0]                s9_tag,
  output logic [LINE_W-1:0]          s9_line,
  output logic [7:0]                 s9_epoch,
  output logic [2:0]                 s9_chan,
  output logic [3:0]                 s9_reason,
  output logic [7:0]                 s9_range
);

  // INTERLEAVE DECODE
  localparam int POSITIONS = INTERLEAVE_MAX - INTERLEAVE_MIN + 1;

  logic [LINE_W-1:0]    low_mask;
  logic [POSITIONS-1:0] interleave_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINE_W; i++) begin
      low_mask[i] <= (6'(i) < interleave);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      interleave_select[p] <= (interleave == 6'(p + INTERLEAVE_MIN));
    end
  end

  // S7: LINE DISTANCES AND EARLY REASON
  logic [LINE_W-1:0] last_line;
  logic [3:0]        early_reason;
  logic              permitted;

  assign last_line = {s6_first[LINE_W-1:6], s6_last_low};
  assign permitted = s6_op ? s6_write : s6_read;

  always_comb begin
    early_reason = 4'd0;
    if (s6_wrap) begin
      early_reason = REASON_WRAP;
    end else if (s6_cross) begin
      early_reason = REASON_CROSS_4K;
    end else if (s6_error) begin
      early_reason = REASON_ECC;
    end else if (!s6_hit) begin
      early_reason = REASON_MISS;
    end else if (!permitted) begin
      early_reason = REASON_PERMISSION;
    end
  end

  logic [7:0]        s7_index;
  logic              s7_op;
  logic [5:0]        s7_length;
  logic [11:0]       s7_tag;
  logic [LINE_W-1:0] s7_first;
  logic [LINE_W-1:0] s7_first_distance;
  logic [LINE_W-1:0] s7_last_distance;
  logic [3:0]        s7_early_reason;
  logic [7:0]        s7_range;
  logic              s7_clk;

  rtu_clock_gate u_s7_gate (
    .clk       (clk),
    .enable    (s6_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_op <= s6_op;
    s7_length <= s6_length;
    s7_tag <= s6_tag;
    s7_first <= s6_first;
    s7_first_distance <= s6_first - s6_base;
    s7_last_distance <= last_line - s6_base;
    s7_early_reason <= early_reason;
    s7_range <= s6_range;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s7_kind <= SLOT_IDLE;
    end else begin
      s7_kind <= s6_kind;
    end
  end

  always_ff @(posedge clk) begin
    s7_index <= s6_index;
  end

  // S8: CHUNK INDICES
  // The chunk shift arrives late from the bank, so the overflow test uses a suffix OR
  // that is ready before it and only selects one bit of it.
  logic [4:0]        chunk_shift;
  logic [LINE_W-1:0] above;
  logic [6:0]        first_chunk;
  logic [6:0]        last_chunk;
  logic [31:0]       above_chunks;
  logic [2:0]        first_bits;
  logic [2:0]        offset_bits;

  assign chunk_shift = bank_shift;

  always_comb begin
    above[LINE_W-1] = s7_last_distance[LINE_W-1];
    for (int i = LINE_W - 2; i >= 0; i--) begin
      above[i] = above[i+1] | s7_last_distance[i];
    end
  end

  assign first_chunk = 7'(s7_first_distance >> chunk_shift);
  assign last_chunk = 7'(s7_last_distance >> chunk_shift);
  assign above_chunks = above[38:7];
  for (genvar b = 0; b < 3; b++) begin : g_interleave_bit
    assign first_bits[b] = |(interleave_select & s7_first[INTERLEAVE_MIN + b +: POSITIONS]);
    assign offset_bits[b] = |(interleave_select & bank_offset[INTERLEAVE_MIN + b +: POSITIONS]);
  end

  logic [7:0]        s8_index;
  logic [SLOT_W-1:0] s8_kind;
  logic              s8_op;
  logic [5:0]        s8_length;
  logic [11:0]       s8_tag;
  logic [LINE_W-1:0] s8_first;
  logic [3:0]        s8_early_reason;
  logic [7:0]        s8_hit_range;
  logic [6:0]        s8_first_chunk;
  logic [6:0]        s8_last_chunk;
  logic              s8_over;
  logic [2:0]        s8_first_bits;
  logic [2:0]        s8_offset_bits;
  logic [LINE_W-1:0] s8_low_mask;
  logic              s8_clk;

  rtu_clock_gate u_s8_gate (
    .clk       (clk),
    .enable    (s7_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_op <= s7_op;
    s8_length <= s7_length;
    s8_tag <= s7_tag;
    s8_first <= s7_first;
    s8_early_reason <= s7_early_reason;
    s8_hit_range <= s7_range;
    s8_first_chunk <= first_chunk;
    s8_last_chunk <= last_chunk;
    s8_over <= above_chunks[chunk_shift];
    s8_first_bits <= first_bits;
    s8_offset_bits <= offset_bits;
    s8_low_mask <= low_mask;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s8_kind <= SLOT_IDLE;
    end else begin
      s8_kind <= s7_kind;
    end
  end

  always_ff @(posedge clk) begin
    s8_index <= s7_index;
  end

  assign s8_group = s8_hit_range[7:4];

  // S9: OFFSET ADD
  logic [LINE_W-1:0] offset;
  logic [LINE_W-1:0] translated;
  logic [LINE_W:0]   below_sum;
  logic [2:0]        chan;

  assign offset = s8_range[RANGE_OFFSET_LSB +: LINE_W];
  assign translated = s8_first + offset;

  // The channel bits take the carry into the interleave position, found as the carry out of
  // a sum whose bits above that position are forced to propagate. The mask travels with the
  // request from S7, so a CONTROL write between S7 and S9 cannot mix two interleave settings.
  assign below_sum = {1'b0, s8_first | ~s8_low_mask} + {1'b0, offset & s8_low_mask};
  assign chan = s8_first_bits + s8_offset_bits + 3'(below_sum[LINE_W]);

  // S9: CHUNK CHECK
  logic [ENTRY_W-1:0] span;
  logic               denied;

  for (genvar c = 0; c < ENTRY_W; c++) begin : g_span
    logic from_first;
    logic to_last;

    if (c == 0) begin : g_low
      assign from_first = (s8_first_chunk == 7'd0);
      assign to_last = 1'b1;
    end else if (c == ENTRY_W - 1) begin : g_high
      assign from_first = 1'b1;
      assign to_last = (s8_last_chunk == 7'(c));
    end else begin : g_middle
      assign from_first = (s8_first_chunk <= 7'(c));
      assign to_last = (s8_last_chunk >= 7'(c));
    end

    assign span[c] = from_first && to_last;
  end

  assign denied = |(span & ~s8_bitmap);

  // S9: REJECT DECISION
  logic [3:0] reason;

  always_comb begin
    reason = s8_early_reason;
    if (s8_early_reason == 4'd0) begin
      if (!s8_range[RANGE_VALID]) begin
        reason = REASON_RANGE_INVALID;
      end else if (s8_op && (s8_range[RANGE_OWNER_LSB +: 3] != slice_id)) begin
        reason = REASON_NOT_OWNER;
      end else if (s8_op && s8_over) begin
        reason = REASON_CHUNK_RANGE;
      end else if (s8_op && denied) begin
        reason = REASON_CHUNK_DENIED;
      end
    end
  end

  logic s8_lookup;
  logic s9_clk;

  assign s8_lookup = (s8_kind == SLOT_LOOKUP);

  rtu_clock_gate u_s9_gate (
    .clk       (clk),
    .enable    (s8_lookup),
    .test_mode (test_mode),
    .gated_clk (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_op <= s8_op;
    s9_length <= s8_length;
    s9_tag <= s8_tag;
    s9_line <= translated;
    s9_epoch <= s8_range[RANGE_EPOCH_LSB +: 8];
    s9_chan <= chan;
    s9_reason <= reason;
    s9_range <= (s8_early_reason == 4'd0 || s8_early_reason == REASON_PERMISSION) ? s8_hit_range : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s9_kind <= SLOT_IDLE;
      s9_accept <= 1'b0;
      s9_reject <= 1'b0;
    end else begin
      s9_kind <= s8_kind;
      s9_accept <= s8_lookup && (reason == 4'd0);
      s9_reject <= s8_lookup && (reason != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    s9_index <= s8_index;
  end

endmodule
