// Host request intake, lookup queue and pipeline slot arbitration.
module rtu_slice_ingress
  import rtu_pkg::*;
#(
  parameter int ITEM_W = HREQ_LINE_LSB + LINE_W
)
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,

  input  logic                req_valid,
  input  logic [ITEM_W-1:0]   req_item,         // host request without its reserved bits
  output logic                req_credit,

  input  logic [5:0]          bucket_shift,
  input  logic                clearing,
  input  logic                admit_ok,         // egress room and outstanding bound
  input  logic [SLOT_W-1:0]   cfg_slot_kind,    // configuration or clearing slot, never refused
  input  logic [7:0]          cfg_slot_index,

  output logic [SLOT_W-1:0]   s1_kind,
  output logic [7:0]          s1_index,         // bucket in 5:0 for lookups
  output logic                s1_op,
  output logic [5:0]          s1_length,
  output logic [11:0]         s1_tag,
  output logic [LINE_W-1:0]   s1_first,
  output logic                lookup_issue
);

  localparam int QUEUE_W = ITEM_W + 6;
  localparam int PTR_W = $clog2(INGRESS_DEPTH);

  // INPUT PORT REGISTER
  logic              in_valid;
  logic [ITEM_W-1:0] in_item;
  logic              in_clk;

  rtu_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (req_valid),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_item <= req_item;
  end

  // BUCKET INDEX
  // The shift is static, so it is held decoded and the six index bits are an AND-OR of the line.
  logic [BUCKET_SHIFT_MAX:0] shift_select;
  logic [LINE_W-1:0]         in_first;
  logic [5:0]                in_bucket;

  always_ff @(posedge clk) begin
    for (int s = 0; s <= BUCKET_SHIFT_MAX; s++) begin
      shift_select[s] <= (bucket_shift == 6'(s));
    end
  end

  assign in_first = in_item[HREQ_LINE_LSB +: LINE_W];

  for (genvar b = 0; b < 6; b++) begin : g_bucket
    assign in_bucket[b] = |(shift_select & in_first[b +: BUCKET_SHIFT_MAX + 1]);
  end

  // LOOKUP QUEUE
  logic [QUEUE_W-1:0] queue_item [INGRESS_DEPTH];
  logic [PTR_W-1:0]         write_ptr;
  logic [INGRESS_DEPTH-1:0] read_select;            // one-hot head
  logic [PTR_W:0]           queue_count;
  logic                     queue_empty;
  logic                     grant;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  assign grant = (in_valid || !queue_empty) && admit_ok && (cfg_slot_kind == SLOT_IDLE);
  assign bypass = grant && queue_empty;
  assign pop = grant && !queue_empty;
  assign push = in_valid && !bypass;

  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [QUEUE_W-1:0] item;

    rtu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == PTR_W'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= {in_bucket, in_item};
    end

    assign queue_item[i] = item;
  end

  // The empty flag and the one-hot head are registers because they steer the bank address.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_select <= INGRESS_DEPTH'(1);
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[INGRESS_DEPTH-2:0], read_select[INGRESS_DEPTH-1]};
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
        queue_empty <= 1'b0;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
        queue_empty <= (queue_count == (PTR_W+1)'(1));
      end
    end
  end

  // SLOT SELECT
  logic [QUEUE_W-1:0] head_item;
  logic [QUEUE_W-1:0] lookup_item;

  always_comb begin
    head_item = '0;
    for (int i = 0; i < INGRESS_DEPTH; i++) begin
      head_item = head_item | ({QUEUE_W{read_select[i]}} & queue_item[i]);
    end
  end

  assign lookup_item = queue_empty ? {in_bucket, in_item} : head_item;
  assign lookup_issue = grant;

  always_comb begin
    s1_kind = SLOT_IDLE;
    s1_index = {2'b00, lookup_item[ITEM_W +: 6]};
    if (cfg_slot_kind != SLOT_IDLE) begin
      s1_kind = cfg_slot_kind;
      s1_index = cfg_slot_index;
    end else if (grant) begin
      s1_kind = SLOT_LOOKUP;
    end
  end

  assign s1_op = lookup_item[HREQ_OP];
  assign s1_length = lookup_item[HREQ_LEN_LSB +: HREQ_LEN_W];
  assign s1_tag = lookup_item[HREQ_TAG_LSB +: HREQ_TAG_W];
  assign s1_first = lookup_item[HREQ_LINE_LSB +: LINE_W];

  // HOST CREDITS
  // The counter starts full, so the initial credits go out as soon as table clearing ends.
  logic [PTR_W:0] credit_owed;
  logic           credit_send;

  assign credit_send = (credit_owed != '0) && !clearing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= (PTR_W+1)'(INGRESS_DEPTH);
      req_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + (PTR_W+1)'(grant) - (PTR_W+1)'(credit_send);
      req_credit <= credit_send;
    end
  end

endmodule
