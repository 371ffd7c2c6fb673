// Egress queues and output registers toward the crossbar and the host.
module rtu_slice_egress
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,
  input  logic [2:0]          slice_id,

  input  logic                lookup_issue,
  output logic                room_ok,

  input  logic                s9_accept,
  input  logic                s9_reject,
  input  logic                s9_op,
  input  logic [5:0]          s9_length,
  input  logic [11:0]         s9_tag,
  input  logic [LINE_W-1:0]   s9_line,
  input  logic [7:0]          s9_epoch,
  input  logic [2:0]          s9_chan,
  input  logic [3:0]          s9_group,
  input  logic                s9_parity,
  input  logic [3:0]          s9_reason,
  input  logic [7:0]          s9_range,

  output logic                xreq_valid,
  output logic [2:0]          xreq_chan,
  output logic [CREQ_W-1:0]   xreq_data,
  input  logic                xcredit_valid,
  input  logic [2:0]          xcredit_chan,

  output logic                rej_valid,
  output logic [REJ_W-1:0]    rej_data,
  input  logic                rej_credit
);

  localparam int PTR_W = $clog2(EGRESS_DEPTH);
  localparam int XQ_W = 3 + CREQ_W;
  localparam int CHAN_CREDIT_W = $clog2(VOQ_DEPTH + 1);
  localparam int LINK_CREDIT_W = $clog2(LINK_CREDIT_MAX + 1);

  // CREDIT PORT REGISTERS
  logic       return_valid;
  logic [2:0] return_chan;
  logic       host_return;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      host_return <= 1'b0;
    end else begin
      return_valid <= xcredit_valid;
      host_return <= rej_credit;
    end
  end

  always_ff @(posedge clk) begin
    return_chan <= xcredit_chan;
  end

  // ITEMS FROM S9
  logic [CREQ_W-1:0]  new_request;
  logic [REJ_W-1:0]   new_reject;
  logic [CTAG_W-1:0]  new_tag;

  assign new_tag = {slice_id, s9_group, s9_parity, s9_tag};

  always_comb begin
    new_request = '0;
    new_request[CREQ_OP] = s9_op;
    new_request[CREQ_LEN_LSB +: HREQ_LEN_W] = s9_length;
    new_request[CREQ_LINE_LSB +: LINE_W] = s9_line;
    new_request[CREQ_TAG_LSB +: CTAG_W] = new_tag;
    new_request[CREQ_EPOCH_LSB +: 8] = s9_epoch;
  end

  assign new_reject = {s9_range, s9_reason, s9_tag};

  // CHANNEL CREDITS
  logic [NUM_CHANNELS-1:0][CHAN_CREDIT_W-1:0] chan_credit;
  logic [NUM_CHANNELS-1:0]                    chan_ready;
  logic                                       x_send;
  logic [2:0]                                 x_send_chan;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_chan
    logic gain;
    logic spend;

    assign chan_ready[c] = (chan_credit[c] != '0);
    assign gain = return_valid && (return_chan == 3'(c));
    assign spend = x_send && (x_send_chan == 3'(c));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        chan_credit[c] <= CHAN_CREDIT_W'(VOQ_DEPTH);
      end else if (gain && !spend) begin
        chan_credit[c] <= chan_credit[c] + 1'b1;
      end else if (spend && !gain) begin
        chan_credit[c] <= chan_credit[c] - 1'b1;
      end
    end
  end

  // CROSSBAR QUEUE
  logic [XQ_W-1:0]   x_item [EGRESS_DEPTH];
  logic [PTR_W-1:0]        x_write_ptr;
  logic [EGRESS_DEPTH-1:0] x_read_select;           // one-hot head
  logic [PTR_W:0]          x_count;
  logic                    x_empty;
  logic [XQ_W-1:0]         x_head;
  logic              x_bypass;
  logic              x_pop;
  logic              x_push;

  always_comb begin
    x_head = '0;
    for (int i = 0; i < EGRESS_DEPTH; i++) begin
      x_head = x_head | ({XQ_W{x_read_select[i]}} & x_item[i]);
    end
  end
  assign x_bypass = x_empty && s9_accept && chan_ready[s9_chan];
  assign x_pop = !x_empty && chan_ready[x_head[CREQ_W +: 3]];
  assign x_push = s9_accept && !x_bypass;
  assign x_send = x_bypass || x_pop;
  assign x_send_chan = x_empty ? s9_chan : x_head[CREQ_W +: 3];

  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_x_entry
    logic            entry_clk;
    logic [XQ_W-1:0] item;

    rtu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (x_push && (x_write_ptr == PTR_W'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= {s9_chan, new_request};
    end

    assign x_item[i] = item;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x_write_ptr <= '0;
      x_read_select <= EGRESS_DEPTH'(1);
      x_count <= '0;
      x_empty <= 1'b1;
    end else begin
      if (x_push) begin
        x_write_ptr <= x_write_ptr + 1'b1;
      end
      if (x_pop) begin
        x_read_select <= {x_read_select[EGRESS_DEPTH-2:0], x_read_select[EGRESS_DEPTH-1]};
      end
      if (x_push && !x_pop) begin
        x_count <= x_count + 1'b1;
        x_empty <= 1'b0;
      end else if (x_pop && !x_push) begin
        x_count <= x_count - 1'b1;
        x_empty <= (x_count == (PTR_W+1)'(1));
      end
    end
  end

  // CROSSBAR OUTPUT REGISTER
  logic x_out_clk;

  rtu_clock_gate u_x_out_gate (
    .clk       (clk),
    .enable    (x_send),
    .test_mode (test_mode),
    .gated_clk (x_out_clk)
  );

  always_ff @(posedge x_out_clk) begin
    xreq_chan <= x_send_chan;
    xreq_data <= x_empty ? new_request : x_head[CREQ_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xreq_valid <= 1'b0;
    end else begin
      xreq_valid <= x_send;
    end
  end

  // HOST LINK CREDITS
  logic [LINK_CREDIT_W-1:0] host_credit;
  logic                     r_send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_credit <= '0;
    end else begin
      host_credit <= host_credit + LINK_CREDIT_W'(host_return) - LINK_CREDIT_W'(r_send);
    end
  end

  // REJECT QUEUE
  logic [REJ_W-1:0]  r_item [EGRESS_DEPTH];
  logic [PTR_W-1:0]  r_write_ptr;
  logic [PTR_W-1:0]  r_read_ptr;
  logic [PTR_W:0]    r_count;
  logic              r_empty;
  logic              r_bypass;
  logic              r_pop;
  logic              r_push;

  assign r_bypass = r_empty && s9_reject && (host_credit != '0);
  assign r_pop = !r_empty && (host_credit != '0);
  assign r_push = s9_reject && !r_bypass;
  assign r_send = r_bypass || r_pop;

  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_r_entry
    logic             entry_clk;
    logic [REJ_W-1:0] item;

    rtu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (r_push && (r_write_ptr == PTR_W'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      item <= new_reject;
    end

    assign r_item[i] = item;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_write_ptr <= '0;
      r_read_ptr <= '0;
      r_count <= '0;
      r_empty <= 1'b1;
    end else begin
      if (r_push) begin
        r_write_ptr <= r_write_ptr + 1'b1;
      end
      if (r_pop) begin
        r_read_ptr <= r_read_ptr + 1'b1;
      end
      if (r_push && !r_pop) begin
        r_count <= r_count + 1'b1;
        r_empty <= 1'b0;
      end else if (r_pop && !r_push) begin
        r_count <= r_count - 1'b1;
        r_empty <= (r_count == (PTR_W+1)'(1));
      end
    end
  end

  // REJECT OUTPUT REGISTER
  logic r_out_clk;

  rtu_clock_gate u_r_out_gate (
    .clk       (clk),
    .enable    (r_send),
    .test_mode (test_mode),
    .gated_clk (r_out_clk)
  );

  always_ff @(posedge r_out_clk) begin
    rej_data <= r_empty ? new_reject : r_item[r_read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rej_valid <= 1'b0;
    end else begin
      rej_valid <= r_send;
    end
  end

  // ADMISSION ROOM
  // Every lookup in the pipeline holds a place in both queues until it leaves one of them.
  // A send frees its place a cycle late, which only delays admission and keeps the queue
  // head out of the counter's path.
  logic [PTR_W:0] x_reserved;
  logic [PTR_W:0] r_reserved;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x_reserved <= '0;
      r_reserved <= '0;
    end else begin
      x_reserved <= x_reserved + (PTR_W+1)'(lookup_issue) - (PTR_W+1)'(s9_reject) - (PTR_W+1)'(xreq_valid);
      r_reserved <= r_reserved + (PTR_W+1)'(lookup_issue) - (PTR_W+1)'(s9_accept) - (PTR_W+1)'(rej_valid);
    end
  end

  assign room_ok = (x_reserved < (PTR_W+1)'(EGRESS_DEPTH)) && (r_reserved < (PTR_W+1)'(EGRESS_DEPTH));

endmodule
