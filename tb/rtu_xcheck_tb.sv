`timescale 1ns/1ps

module rtu_xcheck_tb;
  import rtu_pkg::*;

  localparam int RESET_CYCLES = 40;     // longer than three management cycles
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;    // past table clearing and every initial credit
  localparam int CREDIT_PULSES = 16;
  localparam int CONTROL_W = 33;

  // CLOCKS
  logic clk;
  logic mgmt_clk;

  initial begin
    clk = 1'b0;
    forever #0.34 clk = ~clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #1.237;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  // DEVICE UNDER TEST
  logic                rst_n;
  logic                mgmt_rst_n;
  logic [7:0]          host_req_valid;
  logic [8*HREQ_W-1:0] host_req_data;
  wire  [7:0]          host_req_credit;
  wire  [7:0]          host_rej_valid;
  wire  [8*REJ_W-1:0]  host_rej_data;
  logic [7:0]          host_rej_credit;
  wire  [7:0]          chan_req_valid;
  wire  [8*CREQ_W-1:0] chan_req_data;
  logic [7:0]          chan_req_credit;
  logic [7:0]          chan_cpl_valid;
  logic [8*CPL_W-1:0]  chan_cpl_data;
  wire  [7:0]          chan_cpl_credit;
  logic                cfg_req;
  logic                cfg_we;
  logic [15:0]         cfg_addr;
  logic [31:0]         cfg_wdata;
  wire                 cfg_ack;
  wire  [31:0]         cfg_rdata;
  logic                scan_en;
  logic                test_mode;
  logic [35:0]         scan_in;
  wire  [35:0]         scan_out;

  // Pins as driven, after the fault run has opened one bit
  wire [7:0] host_req_valid_pin;
  wire [7:0] host_rej_credit_pin;
  wire [7:0] chan_req_credit_pin;
  wire [7:0] chan_cpl_valid_pin;
  wire       cfg_req_pin;
  string     open_input;

  initial begin
    open_input = "";
    void'($value$plusargs("open_input=%s", open_input));
    if (!(open_input inside {"", "host_req_valid", "host_rej_credit", "chan_req_credit", "chan_cpl_valid", "cfg_req"})) begin
      $display("XCHECK FAIL no input named %s", open_input);
      $error("unknown input to open");
      $finish;
    end
  end

  assign host_req_valid_pin  = open_input == "host_req_valid"  ? {host_req_valid[7:1], 1'bz}  : host_req_valid;
  assign host_rej_credit_pin = open_input == "host_rej_credit" ? {host_rej_credit[7:1], 1'bz} : host_rej_credit;
  assign chan_req_credit_pin = open_input == "chan_req_credit" ? {chan_req_credit[7:1], 1'bz} : chan_req_credit;
  assign chan_cpl_valid_pin  = open_input == "chan_cpl_valid"  ? {chan_cpl_valid[7:1], 1'bz}  : chan_cpl_valid;
  assign cfg_req_pin         = open_input == "cfg_req"         ? 1'bz : cfg_req;

  rtu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .host_req_valid  (host_req_valid_pin),
    .host_req_data   (host_req_data),
    .host_req_credit (host_req_credit),
    .host_rej_valid  (host_rej_valid),
    .host_rej_data   (host_rej_data),
    .host_rej_credit (host_rej_credit_pin),
    .chan_req_valid  (chan_req_valid),
    .chan_req_data   (chan_req_data),
    .chan_req_credit (chan_req_credit_pin),
    .chan_cpl_valid  (chan_cpl_valid_pin),
    .chan_cpl_data   (chan_cpl_data),
    .chan_cpl_credit (chan_cpl_credit),
    .cfg_req         (cfg_req_pin),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // IDLE ENVIRONMENT
  // Hosts and channels grant their initial credits from 16 cycles after reset and then stay idle.
  int cycle;
  int since_release;

  initial begin
    cycle = 0;
    since_release = 0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    host_req_valid = '0;
    host_req_data = '0;
    host_rej_credit = '0;
    chan_req_credit = '0;
    chan_cpl_valid = '0;
    chan_cpl_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      since_release <= since_release + 1;
    end
    if (rst_n && since_release >= 16 && since_release < 16 + CREDIT_PULSES) begin
      host_rej_credit <= '1;
      chan_req_credit <= '1;
    end else begin
      host_rej_credit <= '0;
      chan_req_credit <= '0;
    end
  end

  // RESET RELEASE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.11;
    mgmt_rst_n = 1'b1;
    #0.05;
    rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  logic [CONTROL_W-1:0] control;
  int                   unknown_cycle [CONTROL_W];
  bit                   unknown_in_reset [CONTROL_W];

  assign control = {cfg_ack, chan_cpl_credit, chan_req_valid, host_rej_valid, host_req_credit};

  function automatic string control_name(int index);
    if (index < 8) return $sformatf("host_req_credit[%0d]", index);
    if (index < 16) return $sformatf("host_rej_valid[%0d]", index - 8);
    if (index < 24) return $sformatf("chan_req_valid[%0d]", index - 16);
    if (index < 32) return $sformatf("chan_cpl_credit[%0d]", index - 24);
    return "cfg_ack";
  endfunction

  initial begin
    for (int i = 0; i < CONTROL_W; i++) begin
      unknown_cycle[i] = -1;
      unknown_in_reset[i] = 1'b0;
    end
  end

  // SAMPLING
  // Outputs are sampled on the falling edge, away from every clk edge and the zero-delay races of a netlist.
  always @(negedge clk) begin
    for (int i = 0; i < CONTROL_W; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (!rst_n && !mgmt_rst_n && cycle > RESET_CYCLES / 2) begin
          unknown_in_reset[i] = 1'b1;
        end
        if (rst_n && since_release >= SETTLE_CYCLES && unknown_cycle[i] < 0) begin
          unknown_cycle[i] = since_release;
        end
      end
    end
  end

  // REGISTER READ
  // With +core_read one read of CONTROL follows the idle window, so that an access crosses to the core and back.
  bit   core_read;
  bit   read_acknowledged;
  logic [31:0] read_data;

  task automatic read_control();
    int waited;
    @(posedge mgmt_clk);
    cfg_addr <= ADDR_CONTROL;
    cfg_we <= 1'b0;
    cfg_req <= 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 200) begin
      @(posedge mgmt_clk);
      waited++;
    end
    read_acknowledged = cfg_ack === 1'b1;
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    repeat (20) @(posedge mgmt_clk);
  endtask

  // LOOKUP
  // With +lookup every host sends one all-zero request after the idle window, when every slice has granted
  // its host credits. It reads line 0, which misses in the cleared tables, so each host gets exactly one reject.
  bit lookup;
  int rejects [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      rejects[k] = 0;
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (host_rej_valid[k] === 1'b1) begin
        rejects[k]++;
      end
    end
  end

  task automatic send_lookups();
    @(posedge clk);
    host_req_valid <= '1;
    @(posedge clk);
    host_req_valid <= '0;
    repeat (60) @(posedge clk);
  endtask

  // VERDICT
  initial begin
    int unknown_count;
    bit lookup_failed;
    core_read = $test$plusargs("core_read");
    lookup = $test$plusargs("lookup");
    read_acknowledged = 1'b0;
    lookup_failed = 1'b0;
    wait (rst_n);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (core_read) begin
      read_control();
      $display("read of CONTROL %s, data %h", read_acknowledged ? "acknowledged" : "not acknowledged", read_data);
    end
    if (lookup) begin
      send_lookups();
      for (int k = 0; k < 8; k++) begin
        if (rejects[k] != 1) begin
          $display("XCHECK FAIL host %0d got %0d rejects for its one request", k, rejects[k]);
          lookup_failed = 1'b1;
        end
      end
      if (lookup_failed) begin
        $error("lookups not answered by one reject each");
      end else begin
        $display("lookup: one reject for every host");
      end
    end
    @(negedge clk);
    #0.01;
    unknown_count = 0;
    for (int i = 0; i < CONTROL_W; i++) begin
      if (unknown_in_reset[i]) begin
        $display("UNKNOWN %s in reset", control_name(i));
      end
      if (unknown_cycle[i] >= 0) begin
        $display("UNKNOWN %s after reset, first %0d cycles after release, now %b", control_name(i), unknown_cycle[i],
                 control[i]);
      end
      if (unknown_in_reset[i] || unknown_cycle[i] >= 0) begin
        unknown_count++;
      end
    end
    if (open_input != "") begin
      $display("input %s left open at bit 0", open_input);
    end
    if (core_read && !read_acknowledged) begin
      $display("XCHECK FAIL the read of CONTROL was not acknowledged");
      $error("register read not acknowledged");
    end
    if (unknown_count > 0) begin
      $display("XCHECK FAIL %0d of %0d control outputs unknown", unknown_count, CONTROL_W);
      $error("control outputs unknown after reset");
    end else if ((!core_read || read_acknowledged) && !lookup_failed) begin
      $display("XCHECK PASS %0d control outputs known in reset and for %0d cycles after release", CONTROL_W,
               since_release);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 2000) * 0.68);
    $display("XCHECK FAIL the run did not reach its verdict");
    $error("x-check timed out");
    $finish;
  end

endmodule
