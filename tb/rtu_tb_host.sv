module rtu_tb_host
  import rtu_pkg::*;
  import rtu_ref_model::*;
  import rtu_tb_traffic::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        port,
  input  longint            cycle,
  input  bit                stop,
  output logic              req_valid,
  output logic [HREQ_W-1:0] req_data,
  input  logic              req_credit,
  input  logic              rej_valid,
  input  logic [REJ_W-1:0]  rej_data,
  output logic              rej_credit
);

  int          credits;                 // request credits held
  int          credits_seen;            // pulses since reset
  int          rej_granted;             // reject credits granted and not used
  int          rej_initial_left;
  longint      since_reset;
  longint      rej_return_due [$];
  logic [95:0] next;
  int          host;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    rej_credit = 1'b0;
    credits = 0;
    credits_seen = 0;
    rej_granted = 0;
    rej_initial_left = 0;
    since_reset = 0;
  end

  always @(posedge clk) begin
    host = int'(port);
    if (!rst_n) begin
      credits <= 0;
      credits_seen <= 0;
      rej_granted <= 0;
      rej_initial_left <= rej_credits[host];
      since_reset <= 0;
      rej_return_due.delete();
      req_valid <= 1'b0;
      req_data <= 96'(rnd64(16 + host));
      rej_credit <= 1'b0;
      host_credit_now[host] = 0;
      rej_granted_now[host] = 0;
    end else begin
      since_reset <= since_reset + 1;

      // Credits from the unit
      if (req_credit === 1'b1) begin
        if (since_reset < 256) fail($sformatf("host %0d: request credit %0d cycles after reset, before table clearing could end", host, since_reset));
        if (credits + 1 > INGRESS_DEPTH) fail($sformatf("host %0d: request credit beyond the ingress depth", host));
        credits_seen <= credits_seen + 1;
      end else if (req_credit !== 1'b0) begin
        fail($sformatf("host %0d: request credit unknown", host));
      end

      // Rejects
      if (rej_valid === 1'b1) begin
        if (rej_granted <= 0) fail($sformatf("host %0d: reject without a credit", host));
        reject_seen(host, rej_data);
        rej_return_due.push_back(cycle + longint'(rnd_range(24 + host, 1, rej_delay_max)));
      end else if (rej_valid !== 1'b0) begin
        fail($sformatf("host %0d: reject valid unknown", host));
      end

      // Reject credits, initial ones first
      if (since_reset >= INIT_CREDIT_DELAY && rej_initial_left > 0) begin
        rej_credit <= 1'b1;
        rej_initial_left <= rej_initial_left - 1;
        rej_granted <= rej_granted + 1 - int'(rej_valid === 1'b1);
      end else if (rej_return_due.size() > 0 && rej_return_due[0] <= cycle) begin
        void'(rej_return_due.pop_front());
        rej_credit <= 1'b1;
        rej_granted <= rej_granted + 1 - int'(rej_valid === 1'b1);
      end else begin
        rej_credit <= 1'b0;
        rej_granted <= rej_granted - int'(rej_valid === 1'b1);
      end

      host_credit_now[host] = credits;
      rej_granted_now[host] = rej_granted;

      // Requests
      if (!stop && (credits + int'(req_credit === 1'b1)) > 0 && next_request(host, next)) begin
        req_valid <= 1'b1;
        req_data <= next;
        host_sent(host, next, cycle + 1);
        credits <= credits + int'(req_credit === 1'b1) - 1;
      end else begin
        req_valid <= 1'b0;
        req_data <= 96'(rnd64(16 + host));
        credits <= credits + int'(req_credit === 1'b1);
      end
    end
  end

endmodule
