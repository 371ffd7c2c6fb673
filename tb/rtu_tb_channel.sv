module rtu_tb_channel
  import rtu_pkg::*;
  import rtu_ref_model::*;
  import rtu_tb_traffic::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         port,
  input  longint             cycle,
  input  logic               req_valid,
  input  logic [CREQ_W-1:0]  req_data,
  output logic               req_credit,
  output logic               cpl_valid,
  output logic [CPL_W-1:0]   cpl_data,
  input  logic               cpl_credit
);

  int          granted;                 // request credits granted and not used
  int          initial_left;
  int          cpl_credits;             // completion credits held
  longint      since_reset;
  longint      free_due [$];
  longint      cpl_due  [$];
  logic [19:0] cpl_tag  [$];
  int          chan;
  bit          send_credit;
  logic [19:0] tag;

  initial begin
    req_credit = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    granted = 0;
    initial_left = 0;
    cpl_credits = 0;
    since_reset = 0;
  end

  always @(posedge clk) begin
    chan = int'(port);
    if (!rst_n) begin
      granted <= 0;
      initial_left <= chan_credits[chan];
      cpl_credits <= 0;
      since_reset <= 0;
      free_due.delete();
      cpl_due.delete();
      cpl_tag.delete();
      req_credit <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_data <= 24'(rnd64(8 + chan));
      cpl_credit_now[chan] = 0;
      chan_held_now[chan] = 0;
      cpl_queue_now[chan] = 0;
    end else begin
      since_reset <= since_reset + 1;

      // Requests from the unit
      if (req_valid === 1'b1) begin
        if (granted <= 0) fail($sformatf("channel %0d: request without a credit", chan));
        chan_seen(chan, req_data, cycle);
        free_due.push_back(cycle + longint'(rnd_range(8 + chan, chan_free_min, chan_free_max)));
        cpl_due.push_back(cycle + longint'(rnd_range(8 + chan, cpl_delay_min, cpl_delay_max)));
        cpl_tag.push_back(req_data[CREQ_TAG_LSB +: CTAG_W]);
      end else if (req_valid !== 1'b0) begin
        fail($sformatf("channel %0d: request valid unknown", chan));
      end

      // Request credits, initial ones first
      send_credit = 1'b0;
      if (since_reset >= INIT_CREDIT_DELAY && initial_left > 0) begin
        send_credit = 1'b1;
        initial_left <= initial_left - 1;
      end else if (free_due.size() > 0 && free_due[0] <= cycle) begin
        void'(free_due.pop_front());
        send_credit = 1'b1;
      end
      req_credit <= send_credit;
      granted <= granted + int'(send_credit) - int'(req_valid === 1'b1);

      // Completion credits from the unit
      if (cpl_credit === 1'b1) begin
        if (since_reset < INIT_CREDIT_DELAY) fail($sformatf("channel %0d: completion credit %0d cycles after reset", chan, since_reset));
        if (cpl_credits + 1 > CPL_DEPTH) fail($sformatf("channel %0d: completion credit beyond the queue depth", chan));
      end else if (cpl_credit !== 1'b0) begin
        fail($sformatf("channel %0d: completion credit unknown", chan));
      end

      // Completions
      if ((cpl_credits + int'(cpl_credit === 1'b1)) > 0 && cpl_inject[chan].size() > 0) begin
        tag = cpl_inject[chan].pop_front();
        cpl_valid <= 1'b1;
        cpl_data <= {4'(rnd64(8 + chan)), tag};
        cpl_credits <= cpl_credits + int'(cpl_credit === 1'b1) - 1;
      end else if ((cpl_credits + int'(cpl_credit === 1'b1)) > 0 && !cpl_hold[chan] && cpl_due.size() > int'(cpl_chain[chan]) && cpl_due[0] <= cycle) begin
        void'(cpl_due.pop_front());
        tag = cpl_tag.pop_front();
        cpl_sent(tag);
        cpl_valid <= 1'b1;
        cpl_data <= {4'(rnd64(8 + chan)), tag};
        cpl_credits <= cpl_credits + int'(cpl_credit === 1'b1) - 1;
      end else begin
        cpl_valid <= 1'b0;
        cpl_data <= 24'(rnd64(8 + chan));
        cpl_credits <= cpl_credits + int'(cpl_credit === 1'b1);
      end

      cpl_credit_now[chan] = cpl_credits;
      chan_held_now[chan] = free_due.size();
      cpl_queue_now[chan] = cpl_due.size();
    end
  end

endmodule
