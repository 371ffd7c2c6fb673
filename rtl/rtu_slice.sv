// One host port's lookup pipeline, from host request to channel request or reject.
module rtu_slice
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           slice_id,          // tied at the top, slice k gets k

  // host request link (receiver, credited)
  input  logic                 req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HREQ_W-1:0]    req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 req_credit,        // one pulse per freed ingress entry

  // reject link to the host (sender)
  output logic                 rej_valid,
  output logic [REJ_W-1:0]     rej_data,
  input  logic                 rej_credit,        // from the host, counter starts at 0

  // request link to the crossbar (sender, one credit counter per channel)
  output logic                 xreq_valid,
  output logic [2:0]           xreq_chan,
  output logic [CREQ_W-1:0]    xreq_data,         // channel request format, tag carries slice_id
  input  logic                 xcredit_valid,     // one VOQ entry of this slice freed
  input  logic [2:0]           xcredit_chan,

  // completions from the completion router, two a cycle, always taken
  input  logic                 cpl0_valid,
  input  logic [4:0]           cpl0_data,         // {group[3:0], parity}
  input  logic                 cpl1_valid,
  input  logic [4:0]           cpl1_data,

  // configuration bus from the sequencer (broadcast)
  input  logic                 cfg_valid,         // one-cycle pulse per operation
  input  logic [3:0]           cfg_op,
  input  logic                 cfg_all,           // every slice takes it
  input  logic [2:0]           cfg_slice,         // else only this slice
  input  logic [7:0]           cfg_index,         // bucket (5:0) or range number
  input  logic [3:0]           cfg_slot,          // descriptor slot
  input  logic                 cfg_raw,           // write check bits as given
  input  logic [127:0]         cfg_wdata,
  output logic                 cfg_done,          // one pulse when the operation has finished here
  output logic                 cfg_rdata_valid,   // four beats, word 0 first
  output logic [31:0]          cfg_rdata,

  // static controls
  input  logic [5:0]           ctl_bucket_shift,
  input  logic [5:0]           ctl_interleave,

  // status
  output logic                 stat_clearing,     // table clearing after reset in progress
  output logic                 stat_underflow,    // sticky, cleared by OP_CLEAR_STATUS

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  // RESET
  logic reset_n;

  rtu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CONTROL PORT REGISTERS
  logic [5:0] bucket_shift;
  logic [5:0] interleave;

  always_ff @(posedge clk) begin
    bucket_shift <= ctl_bucket_shift;
    interleave <= ctl_interleave;
  end

  // S1: INGRESS AND SLOT ARBITRATION
  logic [SLOT_W-1:0]  cfg_slot_kind;
  logic [7:0]         cfg_slot_index;
  logic [3:0]         desc_slot;
  logic [DESC_W-1:0]  desc_data;
  logic [ENTRY_W-1:0] entry_data;
  logic               clearing;
  logic               clear_underflow;
  logic               room_ok;
  logic               total_ok;
  logic               lookup_issue;

  logic [SLOT_W-1:0]  s1_kind;
  logic [7:0]         s1_index;
  logic               s1_op;
  logic [5:0]         s1_length;
  logic [11:0]        s1_tag;
  logic [LINE_W-1:0]  s1_first;

  rtu_slice_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .req_valid      (req_valid),
    .req_item       (req_data[HREQ_LINE_LSB+LINE_W-1:0]),
    .req_credit     (req_credit),
    .bucket_shift   (bucket_shift),
    .clearing       (clearing),
    .admit_ok       (room_ok && total_ok),
    .cfg_slot_kind  (cfg_slot_kind),
    .cfg_slot_index (cfg_slot_index),
    .s1_kind        (s1_kind),
    .s1_index       (s1_index),
    .s1_op          (s1_op),
    .s1_length      (s1_length),
    .s1_tag         (s1_tag),
    .s1_first       (s1_first),
    .lookup_issue   (lookup_issue)
  );

  // S2: BUCKET READ
  logic [SLOT_W-1:0]  s2_kind;
  logic [7:0]         s2_index;
  logic               s2_op;
  logic [5:0]         s2_length;
  logic [11:0]        s2_tag;
  logic [LINE_W-1:0]  s2_first;
  logic               s2_clk;

  rtu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_length <= s1_length;
    s2_tag <= s1_tag;
    s2_first <= s1_first;
  end

  // Last line inside the first line's 4 KB page; a carry out of the page rejects the request.
  logic [6:0] s2_last_low;
  logic       s2_cross;
  logic       s2_wrap;

  assign s2_last_low = {1'b0, s2_first[5:0]} + {1'b0, s2_length};
  assign s2_cross = s2_last_low[6];
  assign s2_wrap = s2_cross && (&s2_first[LINE_W-1:6]);

  // S3: BUCKET CAPTURE
  logic [BUCKET_BANKS*2*DESC_W-1:0] s3_row;
  logic [SLOT_W-1:0]  s3_kind;
  logic [7:0]         s3_index;
  logic               s3_op;
  logic [5:0]         s3_length;
  logic [11:0]        s3_tag;
  logic [LINE_W-1:0]  s3_first;
  logic [5:0]         s3_last_low;
  logic               s3_cross;
  logic               s3_wrap;
  logic               s3_clk;

  rtu_bucket_bank u_bucket_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .s1_kind   (s1_kind),
    .s1_bucket (s1_index[5:0]),
    .desc_slot (desc_slot),
    .desc_data (desc_data),
    .s2_kind   (s2_kind),
    .s3_row    (s3_row)
  );

  rtu_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op <= s2_op;
    s3_length <= s2_length;
    s3_tag <= s2_tag;
    s3_first <= s2_first;
    s3_last_low <= s2_last_low[5:0];
    s3_cross <= s2_cross;
    s3_wrap <= s2_wrap;
  end

  // S4 AND S5: DESCRIPTOR CHECKS
  logic [SLOT_W-1:0]  s4_kind;
  logic [7:0]         s4_index;
  logic               s4_op;
  logic [5:0]         s4_length;
  logic [11:0]        s4_tag;
  logic [LINE_W-1:0]  s4_first;
  logic [5:0]         s4_last_low;
  logic               s4_cross;
  logic               s4_wrap;
  logic               s4_clk;

  rtu_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_op <= s3_op;
    s4_length <= s3_length;
    s4_tag <= s3_tag;
    s4_first <= s3_first;
    s4_last_low <= s3_last_low;
    s4_cross <= s3_cross;
    s4_wrap <= s3_wrap;
  end

  logic [DESC_PER_BUCKET-1:0]             desc_hit;
  logic [DESC_PER_BUCKET-1:0]             desc_error;
  logic [DESC_PER_BUCKET-1:0][7:0]        desc_range;
  logic [DESC_PER_BUCKET-1:0]             desc_read;
  logic [DESC_PER_BUCKET-1:0]             desc_write;
  logic [DESC_PER_BUCKET-1:0][LINE_W-1:0] desc_base;

  for (genvar s = 0; s < DESC_PER_BUCKET; s++) begin : g_desc
    rtu_desc_check u_desc_check (
      .clk           (clk),
      .test_mode     (test_mode),
      .load_syndrome (s3_kind == SLOT_LOOKUP),
      .descriptor    (s3_row[s*DESC_W +: DESC_W]),
      .load_compare  (s4_kind == SLOT_LOOKUP),
      .first_line    (s4_first),
      .last_line     ({s4_first[LINE_W-1:6], s4_last_low}),
      .hit           (desc_hit[s]),
      .uncorrectable (desc_error[s]),
      .range_number  (desc_range[s]),
      .read_allowed  (desc_read[s]),
      .write_allowed (desc_write[s]),
      .base_line     (desc_base[s])
    );
  end

  logic [SLOT_W-1:0]  s5_kind;
  logic [7:0]         s5_index;
  logic               s5_op;
  logic [5:0]         s5_length;
  logic [11:0]        s5_tag;
  logic [LINE_W-1:0]  s5_first;
  logic [5:0]         s5_last_low;
  logic               s5_cross;
  logic               s5_wrap;
  logic               s5_clk;

  rtu_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_op <= s4_op;
    s5_length <= s4_length;
    s5_tag <= s4_tag;
    s5_first <= s4_first;
    s5_last_low <= s4_last_low;
    s5_cross <= s4_cross;
    s5_wrap <= s4_wrap;
  end

  // S6: HIT SELECT
  logic               s6_hit;
  logic               s6_error;
  logic [7:0]         s6_range;
  logic               s6_read;
  logic               s6_write;
  logic [LINE_W-1:0]  s6_base;

  rtu_hit_select u_hit_select (
    .clk           (clk),
    .test_mode     (test_mode),
    .load          (s5_kind == SLOT_LOOKUP),
    .hit           (desc_hit),
    .uncorrectable (desc_error),
    .range_number  (desc_range),
    .read_allowed  (desc_read),
    .write_allowed (desc_write),
    .base_line     (desc_base),
    .s6_hit        (s6_hit),
    .s6_error      (s6_error),
    .s6_range      (s6_range),
    .s6_read       (s6_read),
    .s6_write      (s6_write),
    .s6_base       (s6_base)
  );

  logic [SLOT_W-1:0]  s6_kind;
  logic [7:0]         s6_index;
  logic               s6_op;
  logic [5:0]         s6_length;
  logic [11:0]        s6_tag;
  logic [LINE_W-1:0]  s6_first;
  logic [5:0]         s6_last_low;
  logic               s6_cross;
  logic               s6_wrap;
  logic               s6_clk;

  rtu_clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_kind == SLOT_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_op <= s5_op;
    s6_length <= s5_length;
    s6_tag <= s5_tag;
    s6_first <= s5_first;
    s6_last_low <= s5_last_low;
    s6_cross <= s5_cross;
    s6_wrap <= s5_wrap;
  end

  // SLOT KIND AND INDEX, S2 TO S6
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_kind <= SLOT_IDLE;
      s3_kind <= SLOT_IDLE;
      s4_kind <= SLOT_IDLE;
      s5_kind <= SLOT_IDLE;
      s6_kind <= SLOT_IDLE;
    end else begin
      s2_kind <= s1_kind;
      s3_kind <= s2_kind;
      s4_kind <= s3_kind;
      s5_kind <= s4_kind;
      s6_kind <= s5_kind;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s3_index <= s2_index;
    s4_index <= s3_index;
    s5_index <= s4_index;
    s6_index <= s5_index;
  end

  // S7 AND S8: RANGE TABLE AND BITMAP
  logic [SLOT_W-1:0]            s7_kind;
  logic [ENTRY_W-1:0]           range_rdata;
  logic [ENTRY_W-1:0]           bitmap_rdata;
  logic [RANGE_SHIFT_LSB+4:0]   s8_range;
  logic [ENTRY_W-1:0]           s8_bitmap;

  rtu_range_bank u_range_bank (
    .clk          (clk),
    .test_mode    (test_mode),
    .s6_kind      (s6_kind),
    .s6_address   ((s6_kind == SLOT_LOOKUP) ? s6_range : s6_index),
    .write_entry  (entry_data),
    .s7_kind      (s7_kind),
    .range_rdata  (range_rdata),
    .bitmap_rdata (bitmap_rdata),
    .s8_range     (s8_range),
    .s8_bitmap    (s8_bitmap)
  );

  // S9: TRANSLATION AND CHECKS
  logic [3:0]         s8_group;
  logic [SLOT_W-1:0]  s9_kind;
  logic [7:0]         s9_index;
  logic               s9_accept;
  logic               s9_reject;
  logic               s9_op;
  logic [5:0]         s9_length;
  logic [11:0]        s9_tag;
  logic [LINE_W-1:0]  s9_line;
  logic [7:0]         s9_epoch;
  logic [2:0]         s9_chan;
  logic [3:0]         s9_reason;
  logic [7:0]         s9_range;

  rtu_translate u_translate (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .slice_id     (slice_id),
    .interleave   (interleave),
    .s6_kind      (s6_kind),
    .s6_index     (s6_index),
    .s6_op        (s6_op),
    .s6_length    (s6_length),
    .s6_tag       (s6_tag),
    .s6_first     (s6_first),
    .s6_last_low  (s6_last_low),
    .s6_wrap      (s6_wrap),
    .s6_cross     (s6_cross),
    .s6_hit       (s6_hit),
    .s6_error     (s6_error),
    .s6_range     (s6_range),
    .s6_read      (s6_read),
    .s6_write     (s6_write),
    .s6_base      (s6_base),
    .bank_offset  (range_rdata[RANGE_OFFSET_LSB + LINE_W - 1 : RANGE_OFFSET_LSB + INTERLEAVE_MIN]),
    .bank_shift   (range_rdata[RANGE_SHIFT_LSB +: 5]),
    .s8_range     (s8_range),
    .s8_bitmap    (s8_bitmap),
    .s7_kind      (s7_kind),
    .s8_group     (s8_group),
    .s9_kind      (s9_kind),
    .s9_index     (s9_index),
    .s9_accept    (s9_accept),
    .s9_reject    (s9_reject),
    .s9_op        (s9_op),
    .s9_length    (s9_length),
    .s9_tag       (s9_tag),
    .s9_line      (s9_line),
    .s9_epoch     (s9_epoch),
    .s9_chan      (s9_chan),
    .s9_reason    (s9_reason),
    .s9_range     (s9_range)
  );

  // COUNTING AND EPOCHS
  logic s9_parity;
  logic drain_done;

  rtu_epoch_count u_epoch_count (
    .clk             (clk),
    .reset_n         (reset_n),
    .cpl0_valid      (cpl0_valid),
    .cpl0_data       (cpl0_data),
    .cpl1_valid      (cpl1_valid),
    .cpl1_data       (cpl1_data),
    .lookup_issue    (lookup_issue),
    .s8_group        (s8_group),
    .s9_accept       (s9_accept),
    .s9_reject       (s9_reject),
    .s9_parity       (s9_parity),
    .flip            ((s9_kind == SLOT_REVOKE) || (s9_kind == SLOT_INVALIDATE)),
    .flip_group      (s9_index[7:4]),
    .drain_done      (drain_done),
    .clear_underflow (clear_underflow),
    .underflow       (stat_underflow),
    .total_ok        (total_ok)
  );

  // S10: EGRESS
  rtu_slice_egress u_egress (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .slice_id      (slice_id),
    .lookup_issue  (lookup_issue),
    .room_ok       (room_ok),
    .s9_accept     (s9_accept),
    .s9_reject     (s9_reject),
    .s9_op         (s9_op),
    .s9_length     (s9_length),
    .s9_tag        (s9_tag),
    .s9_line       (s9_line),
    .s9_epoch      (s9_epoch),
    .s9_chan       (s9_chan),
    .s9_group      (s9_range[7:4]),
    .s9_parity     (s9_parity),
    .s9_reason     (s9_reason),
    .s9_range      (s9_range),
    .xreq_valid    (xreq_valid),
    .xreq_chan     (xreq_chan),
    .xreq_data     (xreq_data),
    .xcredit_valid (xcredit_valid),
    .xcredit_chan  (xcredit_chan),
    .rej_valid     (rej_valid),
    .rej_data      (rej_data),
    .rej_credit    (rej_credit)
  );

  // CONFIGURATION
  rtu_slice_cfg u_cfg (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .slice_id        (slice_id),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_all         (cfg_all),
    .cfg_slice       (cfg_slice),
    .cfg_index       (cfg_index),
    .cfg_slot        (cfg_slot),
    .cfg_raw         (cfg_raw),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata_valid (cfg_rdata_valid),
    .cfg_rdata       (cfg_rdata),
    .slot_kind       (cfg_slot_kind),
    .slot_index      (cfg_slot_index),
    .desc_slot       (desc_slot),
    .desc_data       (desc_data),
    .entry_data      (entry_data),
    .s3_kind         (s3_kind),
    .s3_row          (s3_row),
    .s7_kind         (s7_kind),
    .range_rdata     (range_rdata),
    .bitmap_rdata    (bitmap_rdata),
    .s9_kind         (s9_kind),
    .s9_index        (s9_index),
    .drain_done      (drain_done),
    .clearing        (clearing),
    .clear_underflow (clear_underflow)
  );

  // STATUS
  assign stat_clearing = clearing;

endmodule
