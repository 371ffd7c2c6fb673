`timescale 1ns/1ps

module rtu_tb;
  import rtu_pkg::*;
  import rtu_ref_model::*;
  import rtu_tb_traffic::*;

  // CLOCKS AND RESETS
  real    period_ns;
  logic   clk;
  logic   mgmt_clk;
  logic   rst_n;
  logic   mgmt_rst_n;
  longint cycle;
  string  test_name;
  int     seed;

  initial begin
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The management clock starts at an odd phase so that its edges drift against clk
  initial begin
    mgmt_clk = 1'b0;
    #1.237;
    forever #2.0 mgmt_clk = ~mgmt_clk;
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle;
  end

  // DEVICE UNDER TEST
  wire  [7:0]          host_req_valid;
  wire  [8*HREQ_W-1:0] host_req_data;
  wire  [7:0]          host_req_credit;
  wire  [7:0]          host_rej_valid;
  wire  [8*REJ_W-1:0]  host_rej_data;
  wire  [7:0]          host_rej_credit;
  wire  [7:0]          chan_req_valid;
  wire  [8*CREQ_W-1:0] chan_req_data;
  wire  [7:0]          chan_req_credit;
  wire  [7:0]          chan_cpl_valid;
  wire  [8*CPL_W-1:0]  chan_cpl_data;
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
  bit                  host_stop;

  rtu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_data   (host_req_data),
    .host_req_credit (host_req_credit),
    .host_rej_valid  (host_rej_valid),
    .host_rej_data   (host_rej_data),
    .host_rej_credit (host_rej_credit),
    .chan_req_valid  (chan_req_valid),
    .chan_req_data   (chan_req_data),
    .chan_req_credit (chan_req_credit),
    .chan_cpl_valid  (chan_cpl_valid),
    .chan_cpl_data   (chan_cpl_data),
    .chan_cpl_credit (chan_cpl_credit),
    .cfg_req         (cfg_req),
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

  // LINK PARTNERS
  for (genvar k = 0; k < 8; k++) begin : gen_link
    rtu_tb_host u_host (
      .clk        (clk),
      .rst_n      (rst_n),
      .port       (3'(k)),
      .cycle      (cycle),
      .stop       (host_stop),
      .req_valid  (host_req_valid[k]),
      .req_data   (host_req_data[HREQ_W*k +: HREQ_W]),
      .req_credit (host_req_credit[k]),
      .rej_valid  (host_rej_valid[k]),
      .rej_data   (host_rej_data[REJ_W*k +: REJ_W]),
      .rej_credit (host_rej_credit[k])
    );

    rtu_tb_channel u_channel (
      .clk        (clk),
      .rst_n      (rst_n),
      .port       (3'(k)),
      .cycle      (cycle),
      .req_valid  (chan_req_valid[k]),
      .req_data   (chan_req_data[CREQ_W*k +: CREQ_W]),
      .req_credit (chan_req_credit[k]),
      .cpl_valid  (chan_cpl_valid[k]),
      .cpl_data   (chan_cpl_data[CPL_W*k +: CPL_W]),
      .cpl_credit (chan_cpl_credit[k])
    );
  end

  // PORT CHECKS
  int reset_edges;
  int run_edges;
  bit powered_up;

  initial begin
    reset_edges = 0;
    run_edges = 0;
    powered_up = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      run_edges <= 0;
    end else begin
      reset_edges <= 0;
      run_edges <= run_edges + 1;
      powered_up <= 1'b1;
    end
  end

  // Outputs go idle at the first edge in a reset after running, and no control output is unknown once
  // out of it. The interface allows the first or the second edge (section Links and credits), and the
  // reset at power-up is held to the second: from a two-state random start, a reset stage whose clear
  // input starts low sees no falling edge and clears only at the first clock edge, one edge after the
  // stations behind it sample it (gate-level run of the slice at ten descriptors, seed 2). Silicon's
  // clears follow the level, and the resets after running have their edges.
  always @(negedge clk) begin
    if (!rst_n && reset_edges >= (powered_up ? 1 : 2)) begin
      if (host_req_credit !== 8'd0 || host_rej_valid !== 8'd0 || chan_req_valid !== 8'd0 || chan_cpl_credit !== 8'd0) begin
        fail($sformatf("port active during core reset: req_credit %b rej_valid %b chan_valid %b cpl_credit %b",
                       host_req_credit, host_rej_valid, chan_req_valid, chan_cpl_credit));
      end
    end
    if (rst_n && run_edges >= 2) begin
      if ($isunknown({host_req_credit, host_rej_valid, chan_req_valid, chan_cpl_credit})) begin
        fail("unknown control output after reset");
      end
    end
  end

  // REGISTER PORT MASTER
  logic        prev_req;
  logic        prev_ack;
  int          mgmt_reset_edges;

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    prev_req = 1'b0;
    prev_ack = 1'b0;
    mgmt_reset_edges = 0;
  end

  always @(negedge mgmt_rst_n) cfg_req = 1'b0;

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_reset_edges <= mgmt_reset_edges + 1;
      if (mgmt_reset_edges >= 1 && cfg_ack !== 1'b0) fail("cfg_ack raised during management reset");
    end else begin
      mgmt_reset_edges <= 0;
      if ($isunknown(cfg_ack) && mgmt_reset_edges == 0) fail("cfg_ack unknown");
      // cfg_ack seen here was set at the previous edge, against the request sampled there
      if (cfg_ack === 1'b1 && prev_ack === 1'b0 && prev_req !== 1'b1) fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b0 && prev_ack === 1'b1 && prev_req === 1'b1) fail("cfg_ack fell while the request was held");
    end
    prev_req <= cfg_req;
    prev_ack <= cfg_ack;
  end

  longint access_count = 0;
  longint access_cycles = 0;

  // One process drives the port, so the access sequence exists once in the compiled bench
  bit          srv_go = 1'b0;
  bit          srv_done = 1'b0;
  bit          srv_we;
  logic [15:0] srv_addr;
  logic [31:0] srv_wdata;
  logic [31:0] srv_rdata;
  bit          srv_aborted;

  // The master drives and samples on the falling edge of mgmt_clk, so that no simulator's ordering of a
  // process woken by the rising edge against the unit's flops decides what either side sees.
  task automatic serve_access();
    int waited;
    longint start;
    srv_rdata = '0;
    srv_aborted = 1'b0;
    @(negedge mgmt_clk);
    if (!mgmt_rst_n) begin
      srv_aborted = 1'b1;
      return;
    end
    start = cycle;
    cfg_req = 1'b1;
    cfg_we = srv_we;
    cfg_addr = srv_addr;
    cfg_wdata = srv_wdata;
    waited = 0;
    forever begin
      @(negedge mgmt_clk);
      if (!mgmt_rst_n) begin
        srv_aborted = 1'b1;
        return;
      end
      if (cfg_ack === 1'b1) begin
        srv_rdata = cfg_rdata;
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("register access to %04h not acknowledged", srv_addr));
        cfg_req = 1'b0;
        srv_aborted = 1'b1;
        return;
      end
    end
    cfg_req = 1'b0;
    cfg_we = 1'(rnd64(30));
    cfg_addr = 16'(rnd64(30));
    cfg_wdata = 32'(rnd64(30));
    waited = 0;
    forever begin
      @(negedge mgmt_clk);
      if (!mgmt_rst_n) begin
        srv_aborted = 1'b1;
        return;
      end
      if (cfg_ack === 1'b0) break;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("cfg_ack for %04h never fell", srv_addr));
        srv_aborted = 1'b1;
        return;
      end
    end
    access_count++;
    access_cycles += cycle - start;
  endtask

  initial begin
    forever begin
      wait (srv_go);
      serve_access();
      srv_go = 1'b0;
      srv_done = 1'b1;
    end
  end

  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    srv_we = we;
    srv_addr = addr;
    srv_wdata = wdata;
    srv_done = 1'b0;
    srv_go = 1'b1;
    wait (srv_done);
    rdata = srv_rdata;
    aborted = srv_aborted;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    cfg_access(1'b1, addr, data, unused, aborted);
    if (aborted) fail($sformatf("write to %04h aborted", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit aborted;
    cfg_access(1'b0, addr, '0, data, aborted);
    if (aborted) fail($sformatf("read of %04h aborted", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
    end
  endtask

  // REGISTER MODEL
  logic [5:0]  exp_bshift;
  logic [5:0]  exp_ileave;
  logic [31:0] data_reg   [0:3];
  bit          data_known [0:3];
  bit          exp_cmd_refused;
  logic [31:0] exp_cmd_word;
  bit          cmd_word_known;
  logic [7:0]  exp_underflow;
  localparam logic [31:0] COMMAND_MASK = 32'h001F_FF7F;

  function automatic void registers_after_core_reset();
    exp_bshift = 6'd0;
    exp_ileave = 6'd6;
    for (int w = 0; w < 4; w++) data_known[w] = 1'b0;
    exp_cmd_refused = 1'b0;
    cmd_word_known = 1'b0;
    exp_underflow = 8'd0;
  endfunction

  // The core may apply CONTROL as soon as it performs the write, and a request in flight may use either
  // value, so the new version opens before the access and settles a pipeline depth after it ends.
  localparam int CONTROL_SETTLE_CYCLES = 20;

  task automatic write_control(input int bshift, input int ileave);
    bit legal;
    legal = bshift <= BUCKET_SHIFT_MAX && ileave >= INTERLEAVE_MIN && ileave <= INTERLEAVE_MAX;
    if (legal) begin
      exp_bshift = 6'(bshift);
      exp_ileave = 6'(ileave);
      apply_control(exp_bshift, exp_ileave);
    end
    reg_write(ADDR_CONTROL, {18'd0, 6'(ileave), 2'd0, 6'(bshift)});
    if (legal) begin
      wait_cycles(CONTROL_SETTLE_CYCLES);
      settle();
    end
  endtask

  task automatic check_control();
    reg_expect(ADDR_CONTROL, {18'd0, exp_ileave, 2'd0, exp_bshift}, 32'h0000_3F3F, "CONTROL");
  endtask

  // Staging registers take only the words that differ
  task automatic stage(input logic [127:0] value);
    for (int w = 0; w < 4; w++) begin
      /* verilator unroll_disable */
      if (!data_known[w] || data_reg[w] !== value[32*w +: 32]) begin
        reg_write(ADDR_DATA0 + 16'(4 * w), value[32*w +: 32]);
        data_reg[w] = value[32*w +: 32];
        data_known[w] = 1'b1;
      end
    end
  endtask

  function automatic logic [127:0] staged();
    return {data_reg[3], data_reg[2], data_reg[1], data_reg[0]};
  endfunction

  function automatic bit command_is_bad(int op, int index, int slot);
    logic [127:0] entry;
    logic [45:0] offset;
    logic [45:0] mask;
    if (op < 1 || op > 9) return 1'b1;
    if ((op == 1 || op == 2) && (slot >= DESC_PER_BUCKET || index > 63)) return 1'b1;
    if (op == 3) begin
      entry = staged();
      offset = entry[RANGE_OFFSET_LSB +: 46];
      mask = (46'd1 << exp_ileave) - 46'd1;
      if (entry[RANGE_VALID] && (offset & mask) != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] command_status(bit busy, bit done, bit error, int op, int index, int slice);
    return {13'd0, 3'(slice), 8'(index), 4'(op), exp_cmd_refused, error, done, busy};
  endfunction

  logic [31:0] last_status;
  logic [127:0] read_result;

  // Writes COMMAND, updates the model and waits for done; read commands leave their data in read_result
  // Commands also run in one process, for the same reason as register accesses
  int          cmd_op;
  int          cmd_slice;
  int          cmd_index;
  int          cmd_slot;
  bit          cmd_raw;
  bit          cmd_expect_busy;
  bit          cmd_quick = 1'b0;
  bit          quick_mode = 1'b0;
  bit          quick_pending = 1'b0;
  logic [31:0] quick_expected;
  logic [8:0]  quick_drains [$];                    // range and old parity of each batched revoke
  bit          cmd_go = 1'b0;
  bit          cmd_done = 1'b0;

  task automatic serve_command();
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] expected;
    bit bad;
    bit old_parity;
    int polls;
    bad = command_is_bad(cmd_op, cmd_index, cmd_slot);
    word = {11'd0, cmd_raw, 4'(cmd_slot), 8'(cmd_index), 1'b0, 3'(cmd_slice), 4'(cmd_op)};
    if (!bad) begin
      case (cmd_op)
        1: apply_desc(cmd_slice, cmd_index, cmd_slot, staged(), cmd_raw);
        3: apply_range(cmd_index, staged());
        5: apply_bitmap(cmd_slice, cmd_index, staged());
        7: old_parity = apply_revoke(cmd_index, 1'b0);
        8: old_parity = apply_revoke(cmd_index, 1'b1);
        9: exp_underflow = 8'd0;
        default: ;
      endcase
    end
    if (!bad) note_operation(cmd_op, cmd_slice, cmd_slot);
    reg_write(ADDR_COMMAND, word);

    // A table write finishes within one register access, so a batch of them is checked once at its end
    if (cmd_quick) begin
      quick_expected = command_status(1'b0, 1'b1, bad, cmd_op, cmd_index, cmd_slice);
      quick_pending = 1'b1;
      if (!bad && (cmd_op == 7 || cmd_op == 8)) quick_drains.push_back({cmd_index[7:0], old_parity});
      if (!bad) begin
        exp_cmd_word = word;
        cmd_word_known = 1'b1;
      end
      return;
    end
    polls = 0;
    forever begin
      reg_read(ADDR_COMMAND_STATUS, status);
      last_status = status;
      if (status[0] === 1'b0) break;
      expected = command_status(1'b1, 1'b0, 1'b0, cmd_op, cmd_index, cmd_slice);
      if (status !== expected) fail($sformatf("COMMAND_STATUS while busy %08h, expected %08h", status, expected));
      polls++;
      if (polls > 400) begin
        fail($sformatf("command %0d cmd_index %0d never finished", cmd_op, cmd_index));
        break;
      end
    end
    if (cmd_expect_busy && polls == 0) fail($sformatf("command %0d cmd_index %0d finished before its first status read", cmd_op, cmd_index));
    expected = command_status(1'b0, 1'b1, bad, cmd_op, cmd_index, cmd_slice);
    if (status !== expected) fail($sformatf("COMMAND_STATUS after cmd_op %0d %08h, expected %08h", cmd_op, status, expected));
    if (!bad && (cmd_op == 7 || cmd_op == 8)) drain_done(cmd_index, old_parity);
    settle();
    if (!bad) begin
      exp_cmd_word = word;
      cmd_word_known = 1'b1;
    end
    if (!bad && (cmd_op == 2 || cmd_op == 4 || cmd_op == 6)) begin
      for (int w = 0; w < 4; w++) begin
        /* verilator unroll_disable */
        reg_read(ADDR_RDATA0 + 16'(4 * w), status);
        read_result[32*w +: 32] = status;
      end
    end
  endtask

  initial begin
    forever begin
      wait (cmd_go);
      serve_command();
      cmd_go = 1'b0;
      cmd_done = 1'b1;
    end
  end

  task automatic command(input int op, input int slice, input int index, input int slot, input bit raw,
                         input bit expect_busy);
    cmd_quick = quick_mode && (op == 1 || op == 3 || op == 5 || op == 7 || op == 9);
    cmd_op = op;
    cmd_slice = slice;
    cmd_index = index;
    cmd_slot = slot;
    cmd_raw = raw;
    cmd_expect_busy = expect_busy;
    cmd_done = 1'b0;
    cmd_go = 1'b1;
    wait (cmd_done);
  endtask

  task automatic quick_check(input string where);
    logic [31:0] status;
    if (quick_pending) begin
      reg_read(ADDR_COMMAND_STATUS, status);
      if (status !== quick_expected) fail($sformatf("%s: COMMAND_STATUS after a command batch %08h, expected %08h", where, status, quick_expected));
      quick_pending = 1'b0;
    end
    while (quick_drains.size() != 0) begin
      logic [8:0] drained;
      drained = quick_drains.pop_front();
      drain_done(int'(drained[8:1]), drained[0]);
    end
    settle();
  endtask

  task automatic write_desc(input int slice, input int bucket, input int slot, input logic [127:0] value, input bit raw);
    stage(value);
    command(1, slice, bucket, slot, raw, 1'b0);
  endtask

  task automatic write_range(input int r, input logic [127:0] value);
    stage(value);
    command(3, int'(rnd_range(30, 0, 7)), r, 0, 1'b0, 1'b0);
  endtask

  task automatic write_bitmap(input int slice, input int r, input logic [127:0] value);
    stage(value);
    command(5, slice, r, 0, 1'b0, 1'b0);
  endtask

  task automatic check_desc(input int slice, input int bucket, input int slot);
    logic [127:0] expected;
    logic [119:0] fixed;
    command(2, slice, bucket, slot, 1'b0, 1'b0);
    expected = desc_raw[0][slice][bucket][slot];
    if (read_result !== expected) begin
      void'(secded_decode(expected, fixed));
      if (read_result === secded_encode(fixed)) begin
        $display("NOTE READ_DESC returns the corrected descriptor");
      end else begin
        fail($sformatf("READ_DESC slice %0d bucket %0d slot %0d: %032h, expected %032h", slice, bucket, slot,
                       read_result, expected));
      end
    end
  endtask

  task automatic check_range(input int slice, input int r);
    command(4, slice, r, 0, 1'b0, 1'b0);
    if (read_result !== range_tab[0][r]) begin
      fail($sformatf("READ_RANGE slice %0d range %02h: %032h, expected %032h", slice, r, read_result, range_tab[0][r]));
    end
  endtask

  task automatic check_bitmap(input int slice, input int r);
    command(6, slice, r, 0, 1'b0, 1'b0);
    if (read_result !== bitmap_tab[0][slice][r]) begin
      fail($sformatf("READ_BITMAP slice %0d range %02h: %032h, expected %032h", slice, r, read_result,
                     bitmap_tab[0][slice][r]));
    end
  endtask

  task automatic check_core_status();
    reg_expect(ADDR_CORE_STATUS, {16'd0, exp_underflow, 8'd0}, 32'h0000_FFFF, "CORE_STATUS");
  endtask

  task automatic check_mgmt_status(input bit in_reset, input bit seen, input bit refused);
    reg_expect(ADDR_MGMT_STATUS, {29'd0, refused, seen, in_reset}, 32'h0000_0007, "MGMT_STATUS");
  endtask

  // ACTIVITY
  // The memory models count their enabled cycles and writes. A window runs from one quiet point
  // to the next, and one with a core reset in it is not judged.

  bit     window_open = 1'b0;
  bit     window_reset = 1'b0;
  int     windows_checked = 0;
  bit     units_checked = 1'b0;
  longint window_pass [0:7];
  longint window_rej  [0:7];
  int     op_count    [0:7][1:9];
  int     desc_reads  [0:7][0:BUCKET_BANKS-1];
  int     desc_writes [0:7][0:BUCKET_BANKS-1];

  always @(negedge rst_n) window_reset = 1'b1;

  // Called for every operation that the sequencer accepts
  function automatic void note_operation(int op, int slice, int slot);
    bit broadcast;
    broadcast = op == OP_WRITE_RANGE || op == OP_REVOKE || op == OP_INVALIDATE || op == OP_CLEAR_STATUS;
    for (int s = 0; s < 8; s++) begin
      if (broadcast || s == slice) begin
        op_count[s][op]++;
        if (op == OP_WRITE_DESC) desc_writes[s][slot / 2]++;
        if (op == OP_READ_DESC) desc_reads[s][slot / 2]++;
      end
    end
  endfunction

  function automatic void open_window();
    rtu_tb_activity::clear_counts();
    for (int s = 0; s < 8; s++) begin
      window_pass[s] = host_pass[s];
      window_rej[s] = rej_count[s];
      for (int op = 1; op <= 9; op++) op_count[s][op] = 0;
      for (int b = 0; b < BUCKET_BANKS; b++) begin
        desc_reads[s][b] = 0;
        desc_writes[s][b] = 0;
      end
    end
    window_open = 1'b1;
    window_reset = 1'b0;
  endfunction

  // Enabled cycles and writes that the window's lookups and operations ask of one cell
  function automatic void expected_activity(int unit, output longint enables, output longint writes);
    int s;
    int b;
    longint passed;
    longint rejected;
    longint lookups;
    s = rtu_tb_activity::unit_slice[unit];
    b = rtu_tb_activity::unit_index[unit];
    passed = host_pass[s] - window_pass[s];
    rejected = rej_count[s] - window_rej[s];
    lookups = passed + rejected;
    enables = lookups;
    writes = 0;
    case (rtu_tb_activity::unit_role[unit])
      rtu_tb_activity::BUCKET_BANK: begin
        enables = lookups + desc_reads[s][b] + 2 * desc_writes[s][b];
        writes = desc_writes[s][b];
      end
      rtu_tb_activity::RANGE_LOW: begin
        enables = lookups + op_count[s][OP_READ_RANGE] + op_count[s][OP_WRITE_RANGE]
                + 2 * (op_count[s][OP_REVOKE] + op_count[s][OP_INVALIDATE]);
        writes = op_count[s][OP_WRITE_RANGE] + op_count[s][OP_REVOKE] + op_count[s][OP_INVALIDATE];
      end
      rtu_tb_activity::RANGE_HIGH: begin
        enables = op_count[s][OP_READ_RANGE] + op_count[s][OP_WRITE_RANGE];
        writes = op_count[s][OP_WRITE_RANGE];
      end
      rtu_tb_activity::BITMAP_LOW, rtu_tb_activity::BITMAP_HIGH: begin
        enables = lookups + op_count[s][OP_READ_BITMAP] + op_count[s][OP_WRITE_BITMAP] + op_count[s][OP_REVOKE];
        writes = op_count[s][OP_WRITE_BITMAP] + op_count[s][OP_REVOKE];
      end
      default: ;
    endcase
  endfunction

  // Each slice must show every counted cell once, so that a renamed cell cannot drop out of the check
  function automatic void check_units();
    int     found [0:7][0:31];
    longint marks [0:7][0:31];
    int     slice;
    int     role;
    int     wanted;
    longint wanted_marks;
    rtu_tb_activity::role_t kind;
    if (rtu_tb_activity::unit_count >= rtu_tb_activity::UNITS) fail("activity: more cells than the count holds");
    for (int unit = 0; unit < rtu_tb_activity::unit_count; unit++) rtu_tb_activity::classify(unit);
    for (int unit = 0; unit < rtu_tb_activity::unit_count; unit++) begin
      slice = rtu_tb_activity::unit_slice[unit];
      role = int'(rtu_tb_activity::unit_role[unit]);
      if (slice < 0 || slice > 7 || rtu_tb_activity::unit_role[unit] == rtu_tb_activity::UNKNOWN_MEMORY
          || rtu_tb_activity::unit_index[unit] < 0 || rtu_tb_activity::unit_index[unit] > 31) begin
        fail($sformatf("activity: cell %s is not in a known place", rtu_tb_activity::unit_name[unit]));
      end else begin
        found[slice][role]++;
        marks[slice][role] |= longint'(1) << rtu_tb_activity::unit_index[unit];
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r <= int'(rtu_tb_activity::BITMAP_HIGH); r++) begin
        kind = rtu_tb_activity::role_t'(r);
        wanted = (kind == rtu_tb_activity::BUCKET_BANK) ? BUCKET_BANKS : 1;
        wanted_marks = (longint'(1) << wanted) - 1;
        if (found[s][r] != wanted || marks[s][r] != wanted_marks) begin
          fail($sformatf("activity: slice %0d has %0d cells counted as %s, expected %0d", s, found[s][r], kind.name(), wanted));
        end
      end
    end
  endfunction

  function automatic int judged_units();
    return rtu_tb_activity::unit_count;
  endfunction

  // Judges the window that ends here and opens the next; the unit must be idle
  function automatic void activity_checkpoint(string where);
    longint enables;
    longint writes;
    int misses;
    if (!units_checked) begin
      check_units();
      units_checked = 1'b1;
    end
    if (window_open && !window_reset) begin
      misses = 0;
      for (int unit = 0; unit < rtu_tb_activity::unit_count; unit++) begin
          expected_activity(unit, enables, writes);
        if (rtu_tb_activity::enabled[unit] != enables || rtu_tb_activity::written[unit] != writes) begin
          misses++;
          if (misses <= 6) begin
            fail($sformatf("activity at %s: %s enabled in %0d cycles with %0d writes, expected %0d with %0d",
                           where, rtu_tb_activity::unit_name[unit], rtu_tb_activity::enabled[unit],
                           rtu_tb_activity::written[unit], enables, writes));
          end
        end
      end
      if (misses > 6) fail($sformatf("activity at %s: %0d cells in all differ", where, misses));
      windows_checked++;
    end
    open_window();
  endfunction

  // TRAFFIC HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic longint outputs_seen();
    longint total;
    total = 0;
    for (int i = 0; i < 8; i++) total += chan_count[i] + rej_count[i];
    return total;
  endfunction

  function automatic bit links_quiet();
    if (total_pending() != 0) return 1'b0;
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      if (cpl_queue_now[i] != 0 || chan_held_now[i] != 0 || host_queue[i].size() != 0) return 1'b0;
      if (cpl_inject[i].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic stop_traffic();
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_IDLE;
  endtask

  // Waits until every request has ended and every credit is home
  task automatic drain_body(input string where);
    int waited;
    stop_traffic();
    waited = 0;
    while (!links_quiet() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!links_quiet()) begin
      fail($sformatf("%s: traffic did not drain, %0d requests pending", where, total_pending()));
      for (int s = 0; s < 8; s++) begin
        /* verilator unroll_disable */
        if (pend_count[s] != 0) $display("  host %0d: %0d pending, %0d credits", s, pend_count[s], host_credit_now[s]);
      end
    end
    wait_cycles(24);
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      if (host_credit_now[i] != INGRESS_DEPTH) fail($sformatf("%s: host %0d holds %0d request credits when idle", where, i, host_credit_now[i]));
      if (rej_granted_now[i] != rej_credits[i]) fail($sformatf("%s: host %0d reject credits %0d of %0d when idle", where, i, rej_granted_now[i], rej_credits[i]));
      if (cpl_credit_now[i] != CPL_DEPTH) fail($sformatf("%s: channel %0d holds %0d completion credits when idle", where, i, cpl_credit_now[i]));
      if (out_slice[i] != 0) fail($sformatf("%s: slice %0d has %0d requests without completion", where, i, out_slice[i]));
    end
    activity_checkpoint(where);
  endtask

  task automatic wait_links_ready_body(input string where);
    int waited;
    bit ready;
    waited = 0;
    ready = 1'b0;
    while (!ready && waited < 3000) begin
      @(posedge clk);
      waited++;
      ready = 1'b1;
      for (int i = 0; i < 8; i++) begin
        /* verilator unroll_disable */
        if (host_credit_now[i] != INGRESS_DEPTH || cpl_credit_now[i] != CPL_DEPTH) ready = 1'b0;
      end
    end
    if (!ready) fail($sformatf("%s: initial credits incomplete after %0d cycles", where, waited));
    activity_checkpoint(where);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    abandon_traffic();
    wait_cycles(cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  always @(negedge rst_n) begin
    abandon_traffic();
    reset_model();
    registers_after_core_reset();
  end

  // Waits until every queued request has reached a channel or returned as a reject
  task automatic wait_sent(input int limit, input string where);
    int waited;
    int queued;
    waited = 0;
    queued = 1;
    while ((queued != 0 || total_pending() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
      queued = 0;
      for (int h = 0; h < 8; h++) queued += host_queue[h].size();
    end
    if (waited >= limit) fail($sformatf("%s: requests still pending after %0d cycles", where, limit));
  endtask

  // Steady-state rate in outputs per 1,000 cycles
  task automatic measure_rate_body(input int warmup, input int window, output int per_kcycle);
    longint first;
    longint last;
    wait_cycles(warmup);
    @(negedge clk);
    first = outputs_seen();
    repeat (window) @(negedge clk);
    last = outputs_seen();
    per_kcycle = int'((last - first) * 1000 / window);
  endtask

  // TABLE SETS
  logic [7:0] basic_range [0:7];

  function automatic logic [45:0] basic_offset(int h);
    logic [63:0] value;
    value = (64'h0000_1357_9BDF_0246 * longint'(h + 3)) << 9;
    return value[45:0];
  endfunction

  // Host k owns lines k<<20 and up in bucket k, range basic_range[k], every chunk writable
  task automatic setup_basic_body();
    write_control(20, 6);
    quick_mode = 1'b1;
    for (int h = 0; h < 8; h++) begin
      /* verilator unroll_disable */
      write_range(basic_range[h], make_range(1'b1, basic_offset(h), 3'(h), 8'(8'h30 + 8'(h * 29)), 5'd13));
    end
    for (int h = 0; h < 8; h++) begin
      /* verilator unroll_disable */
      write_desc(h, h, h % DESC_PER_BUCKET,
                 {8'd0, make_desc(1'b1, 46'(h) << 20, (46'(h + 1) << 20) - 46'd1, basic_range[h], 1'b1, 1'b1)}, 1'b0);
    end
    stage('1);
    for (int h = 0; h < 8; h++) begin
      /* verilator unroll_disable */
      command(5, h, basic_range[h], 0, 1'b0, 1'b0);
    end
    quick_mode = 1'b0;
    quick_check("basic tables");
  endtask

  // HELPER SERVER
  // Shared steps run in one process and are called through it, so each exists once in the compiled bench
  localparam int HELP_SETUP_BASIC = 1;
  localparam int HELP_DRAIN       = 2;
  localparam int HELP_LINKS_READY = 3;
  localparam int HELP_RATE        = 4;

  bit          help_go = 1'b0;
  bit          help_done = 1'b0;
  int          help_op;
  int          help_a;
  int          help_b;
  int          help_result;
  string       help_text;

  initial begin
    forever begin
      wait (help_go);
      case (help_op)
        HELP_SETUP_BASIC: setup_basic_body();
        HELP_DRAIN:       drain_body(help_text);
        HELP_LINKS_READY: wait_links_ready_body(help_text);
        HELP_RATE:        measure_rate_body(help_a, help_b, help_result);
        default:          fail($sformatf("helper operation %0d unknown", help_op));
      endcase
      help_go = 1'b0;
      help_done = 1'b1;
    end
  end

  task automatic helper(input int op, input int a, input int b, input string text);
    help_op = op;
    help_a = a;
    help_b = b;
    help_text = text;
    help_done = 1'b0;
    help_go = 1'b1;
    wait (help_done);
  endtask

  task automatic setup_basic();
    helper(HELP_SETUP_BASIC, 0, 0, "");
  endtask

  task automatic drain(input string where);
    helper(HELP_DRAIN, 0, 0, where);
  endtask

  task automatic wait_links_ready(input string where);
    helper(HELP_LINKS_READY, 0, 0, where);
  endtask

  task automatic measure_rate(input int warmup, input int window, output int per_kcycle);
    helper(HELP_RATE, warmup, window, "");
    per_kcycle = help_result;
  endtask

  // TESTS
  int figure;

  task automatic test_workload();
    setup_basic();
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_OWN;
    measure_rate(100, 1000, figure);
    $display("FIGURE lookups_per_kcycle %0d", figure);
    if (figure < 8000) fail($sformatf("workload rate %0d per kcycle is below 8000", figure));
    drain("workload");
  endtask

  task automatic test_latency();
    int waited;
    setup_basic();
    measure_latency = 1'b1;
    // Eight pairs at a time, each host to its own channel, so no two requests meet
    for (int j = 0; j < 8; j++) begin
      /* verilator unroll_disable */
      for (int h = 0; h < 8; h++) host_queue[h].push_back(basic_request(h, (h + j) % 8, 31));
      wait_sent(200, "latency");
      for (int h = 0; h < 8; h++) begin
        /* verilator unroll_disable */
        if (pend_count[h] != 0) fail($sformatf("latency: host %0d to channel %0d did not arrive", h, (h + j) % 8));
      end
      wait_cycles(3);
    end
    measure_latency = 1'b0;
    for (int h = 0; h < 8; h++) begin
      /* verilator unroll_disable */
      $display("latency host %0d: %0d %0d %0d %0d %0d %0d %0d %0d", h, pair_latency[h][0], pair_latency[h][1],
               pair_latency[h][2], pair_latency[h][3], pair_latency[h][4], pair_latency[h][5], pair_latency[h][6],
               pair_latency[h][7]);
      for (int c = 0; c < 8; c++) begin
        /* verilator unroll_disable */
        if (pair_latency[h][c] == 0) fail($sformatf("latency: no figure for host %0d channel %0d", h, c));
      end
    end
    $display("FIGURE max_latency_cycles %0d", max_latency);
    if (max_latency > 20) fail($sformatf("latency %0d cycles exceeds 20", max_latency));
    drain("latency");
  endtask

  task automatic test_random_channels();
    setup_basic();
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_RANDOM;
    measure_rate(150, 1000, figure);
    $display("FIGURE random_lookups_per_kcycle %0d", figure);
    if (figure < 6800) fail($sformatf("random-channel rate %0d per kcycle is below 6800", figure));
    drain("random_channels");
  endtask

  task automatic test_hotspot();
    longint earlier [0:7];
    longint total;
    longint share;
    int lowest;
    int highest;
    setup_basic();
    hot_channel = int'(rnd_range(30, 0, 7));
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_HOT;
    wait_cycles(150);
    @(negedge clk);
    for (int i = 0; i < 8; i++) earlier[i] = host_pass[i];
    repeat (1000) @(negedge clk);
    total = 0;
    for (int i = 0; i < 8; i++) total += host_pass[i] - earlier[i];
    lowest = 1000;
    highest = 0;
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      share = (host_pass[i] - earlier[i]) * 1000 / (total > 0 ? total : 1);
      if (share < lowest) lowest = int'(share);
      if (share > highest) highest = int'(share);
    end
    figure = int'(total);
    $display("FIGURE hotspot_per_kcycle %0d", figure);
    $display("hotspot channel %0d: host shares %0d to %0d per mille", hot_channel, lowest, highest);
    // Round-robin service gives each host 125 per mille; a share outside 100 to 150 is unfair
    if (lowest < 100 || highest > 150) fail($sformatf("hotspot shares %0d to %0d per mille are outside 100 to 150", lowest, highest));
    if (figure < 900) fail($sformatf("hotspot channel served %0d per kcycle, below 900", figure));
    drain("hotspot");
  endtask

  // Mixed tables: bucket shift 8, descriptors in buckets 0 to 3 alike in every slice
  localparam int MIXED_RANGES = 12;
  logic [7:0] mixed_range_list [0:MIXED_RANGES-1];

  function automatic logic [127:0] random_desc(int bucket);
    logic [45:0] base;
    logic [45:0] bound;
    int pick;
    base = 46'(bucket * 256 + int'(rnd_range(30, 0, 220))) - 46'(rnd_range(30, 0, 40));
    bound = base + 46'(rnd_range(30, 20, 330));
    pick = int'(rnd_range(30, 0, 99));
    return {8'd0, make_desc(pick < 92, base, bound, mixed_range_list[rnd_range(30, 0, MIXED_RANGES - 1)],
                            pick < 80 || pick >= 92, pick < 70 || (pick >= 80 && pick < 88))};
  endfunction

  function automatic logic [127:0] random_range_entry();
    logic [127:0] entry;
    logic [45:0] offset;
    offset = 46'(rnd64(30)) & ~((46'd1 << exp_ileave) - 46'd1);
    entry = make_range(rnd_range(30, 0, 99) < 88, offset, 3'(rnd_range(30, 0, 7)), 8'(rnd64(30)),
                       5'(rnd_range(30, 0, 2)));
    entry[127:63] = 65'(rnd64(30)) ^ (65'(rnd64(30)) << 30);
    return entry;
  endfunction

  function automatic logic [127:0] random_bitmap();
    logic [127:0] value;
    value = '1;
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      value[rnd_range(30, 0, 127)] = 1'b0;
    end
    if (rnd_range(30, 0, 3) == 0) value = {64'(rnd64(30)), 64'(rnd64(30))};
    return value;
  endfunction

  task automatic setup_mixed();
    logic [127:0] value;
    mixed_range_list = '{8'h00, 8'h05, 8'h13, 8'h1F, 8'h24, 8'h4A, 8'h7F, 8'h80, 8'h9C, 8'hB1, 8'hE7, 8'hFF};
    write_control(8, 6);
    quick_mode = 1'b1;
    for (int i = 0; i < MIXED_RANGES; i++) begin
      /* verilator unroll_disable */
      write_range(mixed_range_list[i], random_range_entry());
    end
    for (int b = 0; b < 4; b++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 2; n++) begin
        /* verilator unroll_disable */
        value = random_desc(b);
        stage(value);
        for (int s = 0; s < 8; s++) command(1, s, b, (b * 3 + n * 5) % DESC_PER_BUCKET, 1'b0, 1'b0);
      end
    end
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      stage(random_bitmap());
      for (int s = 0; s < 8; s++) begin
        /* verilator unroll_disable */
        command(5, s, mixed_range_list[i * 3], 0, 1'b0, 1'b0);
      end
    end
    quick_mode = 1'b0;
    quick_check("mixed tables");
    mixed_lines = 4 * 256;
  endtask

  task automatic mixed_register_op();
    int pick;
    int s;
    int r;
    int b;
    logic [31:0] data;
    pick = int'(rnd_range(30, 0, 15));
    s = int'(rnd_range(30, 0, 7));
    r = int'(mixed_range_list[rnd_range(30, 0, MIXED_RANGES - 1)]);
    b = int'(rnd_range(30, 0, 3));
    case (pick)
      0, 1: write_desc(s, b, int'(rnd_range(30, 0, DESC_PER_BUCKET - 1)), random_desc(b), 1'b0);
      2: check_desc(s, b, int'(rnd_range(30, 0, DESC_PER_BUCKET - 1)));
      3: write_range(r, random_range_entry());
      4: check_range(s, r);
      5: write_bitmap(s, r, random_bitmap());
      6: check_bitmap(s, r);
      7: command(int'(rnd_range(30, 7, 8)), s, r, 0, 1'b0, 1'b0);
      8: begin
        write_control(8, int'(rnd_range(30, 6, 9)));
        check_control();
      end
      9: begin
        write_control(int'(rnd_range(30, 41, 63)), int'(rnd_range(30, 6, 9)));
        write_control(8, int'(rnd_range(30, 0, 1)) == 0 ? 5 : int'(rnd_range(30, 44, 63)));
        check_control();
      end
      10: begin
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
        reg_expect(16'h0008 + 16'(4 * rnd_range(30, 0, 1)), 32'd0, '1, "unmapped");
        reg_expect(16'h0050 + 16'(4 * rnd_range(30, 0, 1000)), 32'd0, '1, "unmapped");
        check_core_status();
      end
      11: begin
        for (int w = 0; w < 4; w++) begin
          /* verilator unroll_disable */
          if (data_known[w]) reg_expect(ADDR_DATA0 + 16'(4 * w), data_reg[w], '1, "DATA");
        end
        if (cmd_word_known) reg_expect(ADDR_COMMAND, exp_cmd_word, COMMAND_MASK, "COMMAND");
      end
      12: command(int'(rnd_range(30, 0, 1)) == 0 ? 0 : int'(rnd_range(30, 10, 15)), s, r, 0, 1'b0, 1'b0);
      13: begin
        if (rnd_range(30, 0, 1) == 0) command(int'(rnd_range(30, 1, 2)), s, b, int'(rnd_range(30, DESC_PER_BUCKET, 15)), 1'b0, 1'b0);
        else command(int'(rnd_range(30, 1, 2)), s, int'(rnd_range(30, 64, 255)), 0, 1'b0, 1'b0);
      end
      14: begin
        data = 32'(rnd64(30)) | 32'h1;
        if (exp_ileave > 0) data[1] = 1'b1;
        stage({64'(rnd64(30)), data[31:0] ^ 32'h0, data});
        command(3, s, r, 0, 1'b0, 1'b0);
      end
      default: command(9, s, r, 0, 1'b0, 1'b0);
    endcase
  endtask

  task automatic test_mixed();
    setup_mixed();
    write_percent = 50;
    rej_delay_max = 12;
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      host_mode[i] = MODE_MIXED;
      host_rate[i] = int'(rnd_range(30, 20, 90));
    end
    for (int n = 0; n < 8; n++) begin
      /* verilator unroll_disable */
      mixed_register_op();
    end
    drain("mixed");
    $display("mixed: %0d loose checks", loose_checks);
  endtask

  // Host h, bucket b, region b<<20: a descriptor for range h in its slice
  task automatic test_ecc();
    int single_bits [0:14];
    int double_a [0:5];
    int double_b [0:5];
    logic [127:0] word;
    logic [119:0] data;
    int s;
    int b;
    single_bits = '{0, 2, 30, 47, 70, 93, 102, 119, 120, 121, 122, 123, 125, 126, 127};
    double_a = '{0, 5, 121, 60, 126, 93};
    double_b = '{1, 120, 127, 61, 127, 102};
    setup_basic();
    quick_mode = 1'b1;
    for (int i = 0; i < 15 + 6; i++) begin
      /* verilator unroll_disable */
      s = i % 8;
      b = 16 + i / 8;
      data = make_desc(1'b1, 46'(b) << 20, (46'(b + 1) << 20) - 46'd1, basic_range[s], 1'b1, 1'b1);
      data[119:103] = '1;
      word = secded_encode(data);
      if (i < 15) word[single_bits[i]] = ~word[single_bits[i]];
      else begin
        word[double_a[i - 15]] = ~word[double_a[i - 15]];
        word[double_b[i - 15]] = ~word[double_b[i - 15]];
      end
      write_desc(s, b, (i * 7) % DESC_PER_BUCKET, word, 1'b1);
      // A clean descriptor in a lower slot that also hits must not hide a double error
      if (i >= 15 && (i * 7) % DESC_PER_BUCKET != 0) write_desc(s, b, 0, {8'd0, data}, 1'b0);
    end
    quick_mode = 1'b0;
    quick_check("error descriptors");
    for (int i = 0; i < 15 + 6; i++) begin
      /* verilator unroll_disable */
      s = i % 8;
      b = 16 + i / 8;
      for (int n = 0; n < 6; n++) begin
        /* verilator unroll_disable */
        host_queue[s].push_back(pack_request(n[0], int'(rnd_range(31, 0, 3)), free_tag(s),
                                             (46'(b) << 20) | 46'(rnd_range(31, 0, 100000) * 4), 31));
      end
    end
    // Check bits computed on write even when DATA3 holds garbage, with reserved bits that set every check bit
    data = make_desc(1'b1, 46'd40 << 20, (46'd41 << 20) - 46'd1, basic_range[3], 1'b1, 1'b0);
    for (int r = 0; r < 131072 && data_syndrome(data) != 7'h7F; r++) data[119:103] = 17'(r);
    write_desc(3, 40, 7, {8'hA5, data}, 1'b0);
    check_desc(3, 40, 7);
    check_desc(10 % 8, 16 + 10 / 8, (10 * 7) % DESC_PER_BUCKET);
    check_desc(13 % 8, 16 + 13 / 8, (13 * 7) % DESC_PER_BUCKET);
    check_desc(17 % 8, 16 + 17 / 8, (17 * 7) % DESC_PER_BUCKET);
    for (int n = 0; n < 4; n++) begin
      /* verilator unroll_disable */
      host_queue[3].push_back(pack_request(n[0], 0, free_tag(3), (46'd40 << 20) | 46'(n * 777), 31));
    end
    drain("ecc");

    // A double error alone in its bucket, every slot in one slice and every slice in some slot
    data = make_desc(1'b1, 46'd0, 46'h3FFF_FFFF_FFFF, basic_range[0], 1'b1, 1'b1);
    word = secded_encode(data);
    word[33] = ~word[33];
    word[104] = ~word[104];
    stage(word);
    quick_mode = 1'b1;
    for (int d = 0; d < DESC_PER_BUCKET; d++) command(1, d % 8, 24 + d, d, 1'b1, 1'b0);
    quick_mode = 1'b0;
    quick_check("double errors");
    for (int d = 0; d < DESC_PER_BUCKET; d++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 2; n++) begin
        /* verilator unroll_disable */
        host_queue[d % 8].push_back(pack_request(n[0], 0, free_tag(d % 8), (46'(24 + d) << 20) | 46'(rnd_range(31, 0, 100000)), 31));
      end
    end
    drain("ecc every slot");

    // A single error on the valid bit, corrected, in every slot of one slice or another
    word = secded_encode(data);
    word[DESC_VALID] = ~word[DESC_VALID];
    stage(word);
    quick_mode = 1'b1;
    for (int d = 0; d < DESC_PER_BUCKET; d++) command(1, (d + 4) % 8, 36 + d, d, 1'b1, 1'b0);
    quick_mode = 1'b0;
    quick_check("single errors");
    for (int d = 0; d < DESC_PER_BUCKET; d++) begin
      /* verilator unroll_disable */
      host_queue[(d + 4) % 8].push_back(pack_request(1'b0, 0, free_tag((d + 4) % 8), (46'(36 + d) << 20) | 46'(rnd_range(31, 0, 100000)), 31));
    end
    drain("ecc single errors");
    $display("ecc: rejects by reason ECC %0d, passed %0d", rej_reason[REASON_ECC], host_pass[0] + host_pass[1] + host_pass[2] +
             host_pass[3] + host_pass[4] + host_pass[5] + host_pass[6] + host_pass[7]);
    if (rej_reason[REASON_ECC] < 30 + 2 * DESC_PER_BUCKET) fail("ecc: too few ECC rejects");
  endtask

  task automatic test_revoke();
    logic [31:0] status;
    for (int h = 0; h < 8; h++) basic_range[h] = 8'(h * 16 + h + 1);
    basic_range[3] = 8'h0A;
    setup_basic();
    cpl_delay_min = 20;
    cpl_delay_max = 120;
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      host_mode[i] = MODE_RANDOM;
      host_rate[i] = 30;
    end
    wait_cycles(100);

    // Revoke while completions are held: busy, done cleared, refused second command
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b1;
    wait_cycles(30);
    apply_and_hold_revoke(basic_range[2], 1'b0);
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b0;
    wait_revoke_done();

    // Invalidate and revoke two ranges of one group in turn
    command(8, 5, basic_range[5], 0, 1'b0, 1'b0);
    wait_cycles(40);
    command(7, 0, basic_range[0], 0, 1'b0, 1'b0);
    wait_cycles(40);
    command(7, 0, basic_range[3], 0, 1'b0, 1'b0);
    wait_cycles(40);
    command(7, 6, basic_range[0], 0, 1'b0, 1'b0);

    // Host 2 gets its chunks back under the new epoch
    write_bitmap(2, basic_range[2], '1);
    wait_cycles(150);
    drain("revoke");

    // Revoke with nothing in flight
    command(7, 1, basic_range[6], 0, 1'b0, 1'b0);
    check_range(4, basic_range[6]);
    check_bitmap(6, basic_range[6]);

    // Completion counter underflow is sticky and cleared by command
    cpl_inject[3].push_back({3'd3, 4'd0, 1'b0, 12'h123});
    cpl_inject[6].push_back({3'd6, 4'd9, 1'b1, 12'h456});
    wait_cycles(60);
    exp_underflow = 8'h48;
    check_core_status();
    command(9, 2, 0, 0, 1'b0, 1'b0);
    check_core_status();
    drain("revoke end");
    group_drain_case();
    counter_cases();
  endtask

  // COUNTER CASES
  // Slice k counts lookups to three range groups, (k + offset) mod 16 for the offsets below, so every
  // group is counted in some slice and every slice counts odd and even groups.
  int counter_offsets [0:2] = '{1, 4, 9};

  function automatic logic [7:0] counter_range(int g);
    return 8'(g * 16 + 9);
  endfunction

  function automatic bit slice_counts_group(int k, int g);
    foreach (counter_offsets[j]) if ((k + counter_offsets[j]) % 16 == g) return 1'b1;
    return 1'b0;
  endfunction

  // Every slice of one half sends a burst of reads while the completions are held, each slice
  // through its own two channels, so that the release returns two completions a cycle to every
  // counter. With an extra completion that matches no request first on the second channel, an odd
  // burst steps the counter through every odd value and its last two completions meet at 1.
  task automatic counter_burst(int half, int j, int count, bit extra);
    int k;
    int g;
    int waited;
    logic [45:0] first;
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      k = half * 4 + i;
      for (int n = 0; n < count; n++) begin
        /* verilator unroll_disable */
        first = (46'(32 + (k + counter_offsets[j]) % 16) << 20) | (46'(rnd_range(31, 0, 2047)) << 9)
              | (46'(2 * i + n % 2) << 6) | 46'(rnd_range(31, 0, 31));
        host_queue[k].push_back(pack_request(1'b0, int'(rnd_range(31, 0, 31)), free_tag(k), first, 31));
      end
    end
    wait_sent(2000, "counter burst");
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      k = half * 4 + i;
      g = (k + counter_offsets[j]) % 16;
      if (extra) cpl_inject[2 * i + 1].push_back({3'(k), 4'(g), parity_tab[0][g], 12'hFFF});
    end
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b0;
    waited = 0;
    while (!links_quiet() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!links_quiet()) fail($sformatf("counter burst of half %0d offset %0d did not drain", half, j));
  endtask

  task automatic counter_cases();
    cpl_delay_min = 2;
    cpl_delay_max = 6;
    write_control(20, 6);
    quick_mode = 1'b1;
    stage(make_range(1'b1, 46'd0, 3'd0, 8'h40, 5'd13));
    for (int g = 0; g < 16; g++) command(3, g % 8, counter_range(g), 0, 1'b0, 1'b0);
    for (int g = 0; g < 16; g++) begin
      /* verilator unroll_disable */
      stage({8'd0, make_desc(1'b1, 46'd0, 46'h3FFF_FFFF_FFFF, counter_range(g), 1'b1, 1'b0)});
      for (int k = 0; k < 8; k++) begin
        /* verilator unroll_disable */
        if (slice_counts_group(k, g)) command(1, k, 32 + g, g % DESC_PER_BUCKET, 1'b0, 1'b0);
      end
    end
    quick_mode = 1'b0;
    quick_check("counter tables");

    // A completion that matches no request leaves every counter at zero, so both drains below finish
    for (int r = 0; r < 32; r++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) cpl_inject[(k + r) % 8].push_back({3'(k), 4'(r >> 1), 1'(r % 2), 12'(r)});
    end
    wait_cycles(60);
    exp_underflow = 8'hFF;
    check_core_status();
    command(9, 0, 0, 0, 1'b0, 1'b0);
    check_core_status();

    // Both parities of every group, single and double completions
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 3; j++) begin
        /* verilator unroll_disable */
        counter_burst(0, j, 25 - 2 * (j % 2), 1'b0);
        counter_burst(1, j, 25 - 2 * (j % 2), 1'b0);
      end
      check_core_status();
      for (int j = 0; j < 3; j++) begin
        /* verilator unroll_disable */
        counter_burst(0, j, 19, 1'b1);
        counter_burst(1, j, 19, 1'b1);
      end
      exp_underflow = 8'hFF;
      check_core_status();
      command(9, 0, 0, 0, 1'b0, 1'b0);
      check_core_status();

      // Revokes with nothing in flight drain at once
      quick_mode = 1'b1;
      for (int g = 0; g < 16; g++) command(7, g % 8, counter_range(g), 0, 1'b0, 1'b0);
      quick_mode = 1'b0;
      quick_check("revoke of every group");
    end

    drain("counter cases");
  endtask

  bit revoke_old_parity;
  int revoke_range;

  task automatic apply_and_hold_revoke(input int r, input bit invalidate);
    logic [31:0] word;
    logic [31:0] status;
    revoke_range = r;
    revoke_old_parity = apply_revoke(r, invalidate);
    word = {11'd0, 1'b0, 4'd0, 8'(r), 1'b0, 3'd4, invalidate ? OP_INVALIDATE : OP_REVOKE};
    note_operation(invalidate ? OP_INVALIDATE : OP_REVOKE, 4, 0);
    reg_write(ADDR_COMMAND, word);
    exp_cmd_word = word;
    cmd_word_known = 1'b1;
    reg_expect(ADDR_COMMAND_STATUS, command_status(1'b1, 1'b0, 1'b0, invalidate ? 8 : 7, r, 4), '1, "status after accept");
    reg_write(ADDR_COMMAND, {11'd0, 1'b0, 4'd0, 8'd3, 1'b0, 3'd1, OP_READ_RANGE});
    exp_cmd_refused = 1'b1;
    reg_expect(ADDR_COMMAND_STATUS, command_status(1'b1, 1'b0, 1'b0, invalidate ? 8 : 7, r, 4), '1, "status after refused command");
    reg_expect(ADDR_COMMAND, exp_cmd_word, COMMAND_MASK, "COMMAND after refused command");
    reg_write(ADDR_COMMAND_STATUS, 32'h0000_0008);
    exp_cmd_refused = 1'b0;
    reg_expect(ADDR_COMMAND_STATUS, command_status(1'b1, 1'b0, 1'b0, invalidate ? 8 : 7, r, 4), '1, "status after refused clear");
  endtask

  task automatic wait_command_done(input int op, input int index, input int slice);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_COMMAND_STATUS, status);
      if (status[0] === 1'b0) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("command %0d index %0d never finished", op, index));
        break;
      end
    end
    if (status !== command_status(1'b0, 1'b1, 1'b0, op, index, slice)) begin
      fail($sformatf("COMMAND_STATUS after command %0d index %0d %08h", op, index, status));
    end
    settle();
  endtask

  task automatic wait_revoke_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_COMMAND_STATUS, status);
      if (status[0] === 1'b0) break;
      polls++;
      if (polls > 400) begin
        fail("revoke never finished");
        break;
      end
    end
    if (status !== command_status(1'b0, 1'b1, 1'b0, OP_REVOKE, revoke_range, 4)) begin
      fail($sformatf("COMMAND_STATUS after held revoke %08h", status));
    end
    drain_done(revoke_range, revoke_old_parity);
    settle();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit aborted;
    bit stalled;
    longint last_count;
    int quiet;
    logic [127:0] entry;
    bit refused;
    logic [31:0] command_word;
    int command_cycle;
    setup_basic();

    // Admission stops each slice at 1,023 requests without completion
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b1;
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_RANDOM;
    quiet = 0;
    last_count = 0;
    while (quiet < 60 && cycle < 400000) begin
      @(negedge clk);
      if (outputs_seen() == last_count) quiet++;
      else quiet = 0;
      last_count = outputs_seen();
    end
    for (int s = 0; s < 8; s++) begin
      /* verilator unroll_disable */
      if (out_slice[s] != OUTSTANDING_MAX) fail($sformatf("slice %0d stopped at %0d outstanding requests, expected %0d", s, out_slice[s], OUTSTANDING_MAX));
    end
    $display("core_reset: outstanding per slice at the admission limit %0d", out_slice[0]);
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b0;
    wait_cycles(200);

    // Core reset in mid-traffic and mid-access
    fork
      begin
        cfg_access(1'b0, ADDR_CONTROL, '0, data, aborted);
      end
      begin
        @(posedge cfg_req);
        #(1.0 + 0.37 * real'(rnd_range(30, 0, 20)));
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    stop_traffic();
    if (aborted) fail("access during core reset aborted");
    if (data !== 32'h0000_0614 && data !== 32'd0) fail($sformatf("CONTROL read across core reset gave %08h", data));
    wait_cycles(60);
    check_mgmt_status(1'b1, 1'b1, data === 32'd0);
    reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL during core reset");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID during core reset");
    reg_write(ADDR_CONTROL, 32'h0000_0A15);
    check_mgmt_status(1'b1, 1'b1, 1'b1);
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
    check_mgmt_status(1'b1, 1'b1, 1'b0);
    wait_cycles(20);

    // First access right after the reset ends, then a range write while the tables clear
    entry = make_range(1'b1, 46'h0ABC_DE00_0000, 3'd5, 8'h77, 5'd3);
    fork
      begin
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        #(period_ns * 0.3);
        reg_write(ADDR_DATA0, entry[31:0]);
      end
    join
    reg_read(ADDR_MGMT_STATUS, data);
    refused = data[2];
    $display("core_reset: first access after reset %s", refused ? "refused" : "taken");

    // Only DATA0 and DATA1 are staged, because the core reset leaves DATA2 and DATA3 at zero
    if (refused) reg_write(ADDR_DATA0, entry[31:0]);
    reg_write(ADDR_DATA0 + 16'd4, entry[63:32]);
    for (int w = 0; w < 4; w++) begin
      data_reg[w] = entry[32*w +: 32];
      data_known[w] = 1'b1;
    end
    apply_range(255, entry);
    command_word = {11'd0, 1'b0, 4'd0, 8'd255, 1'b0, 3'd0, OP_WRITE_RANGE};
    note_operation(OP_WRITE_RANGE, 0, 0);
    reg_write(ADDR_COMMAND, command_word);
    command_cycle = run_edges;
    exp_cmd_word = command_word;
    cmd_word_known = 1'b1;
    reg_read(ADDR_CORE_STATUS, data);
    $display("core_reset: range write acknowledged %0d cycles after reset, clearing bits then %02h", command_cycle,
             data[7:0]);
    if (data[7:0] === 8'd0) fail("core_reset: no slice was still clearing when the range write was acknowledged");
    wait_command_done(OP_WRITE_RANGE, 255, 0);
    check_mgmt_status(1'b0, 1'b1, refused);
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
    check_mgmt_status(1'b0, 1'b0, 1'b0);
    check_control();
    wait_links_ready("after mid-traffic reset");
    check_range(0, 255);
    check_range(3, 255);
    check_range(6, 255);
    check_core_status();

    // Full rate after the reset, and lookups through range 255 in two slices
    setup_basic();
    quick_mode = 1'b1;
    write_desc(2, 9, 4, {8'd0, make_desc(1'b1, 46'd9 << 20, (46'd10 << 20) - 46'd1, 8'd255, 1'b1, 1'b1)}, 1'b0);
    command(1, 5, 9, 4, 1'b0, 1'b0);
    quick_mode = 1'b0;
    quick_check("range 255 descriptors");
    for (int n = 0; n < 8; n++) begin
      /* verilator unroll_disable */
      host_queue[2].push_back(pack_request(n[0], int'(rnd_range(31, 0, 3)), free_tag(2), (46'd9 << 20) | 46'(rnd_range(31, 0, 100000) * 4), 31));
      host_queue[5].push_back(pack_request(1'b0, int'(rnd_range(31, 0, 3)), free_tag(5), (46'd9 << 20) | 46'(rnd_range(31, 0, 100000) * 4), 31));
    end
    wait_sent(400, "range 255 lookups");
    // Full rate after the reset
    setup_basic();
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_OWN;
    measure_rate(100, 1000, figure);
    $display("FIGURE lookups_per_kcycle_after_reset %0d", figure);
    if (figure < 8000) fail($sformatf("rate after core reset %0d per kcycle is below 8000", figure));
    drain("core_reset");
    handshake_core_cases();
    drain("core_reset handshake");
  endtask

  task automatic test_mgmt_reset();
    logic [31:0] data;
    bit aborted;
    longint earlier;
    setup_basic();
    for (int i = 0; i < 8; i++) host_mode[i] = MODE_RANDOM;
    wait_cycles(100);
    stage(128'h0);
    fork
      begin
        cfg_access(1'b1, ADDR_DATA0 + 16'd8, 32'hDEAD_BEEF, data, aborted);
      end
      begin
        @(posedge cfg_req);
        #(2.0 + 0.9 * real'(rnd_range(30, 0, 12)));
        mgmt_rst_n = 1'b0;
      end
    join
    $display("mgmt_reset: access in flight %s", aborted ? "cut by the reset" : "completed first");
    @(negedge clk);
    earlier = outputs_seen();
    repeat (200) @(negedge clk);
    figure = int'((outputs_seen() - earlier) * 1000 / 200);
    $display("mgmt_reset: %0d lookups per kcycle during the management reset", figure);
    if (figure < 5000) fail("lookups slowed during the management reset");
    #0.31;
    mgmt_rst_n = 1'b1;
    reg_read(ADDR_CONTROL, data);
    if (data[13:0] !== {exp_ileave, 2'd0, exp_bshift}) fail($sformatf("CONTROL right after management reset %08h", data));
    reg_read(ADDR_DATA0 + 16'd8, data);
    if (data !== 32'hDEAD_BEEF && data !== 32'd0) fail($sformatf("DATA2 after cut write %08h", data));
    data_reg[2] = data;
    check_mgmt_status(1'b0, 1'b1, 1'b0);
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
    check_mgmt_status(1'b0, 1'b0, 1'b0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after management reset");
    check_range(3, basic_range[3]);
    check_bitmap(4, basic_range[4]);

    // Reset while a command polls, then the command status is still right
    stage(make_range(1'b1, basic_offset(6), 3'd6, 8'h99, 5'd13));
    apply_range(basic_range[6], staged());
    note_operation(OP_WRITE_RANGE, 2, 0);
    reg_write(ADDR_COMMAND, {11'd0, 1'b0, 4'd0, basic_range[6], 1'b0, 3'd2, OP_WRITE_RANGE});
    exp_cmd_word = {11'd0, 1'b0, 4'd0, basic_range[6], 1'b0, 3'd2, OP_WRITE_RANGE};
    @(posedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (7) @(posedge mgmt_clk);
    #0.13;
    mgmt_rst_n = 1'b1;
    reg_expect(ADDR_COMMAND_STATUS, command_status(1'b0, 1'b1, 1'b0, OP_WRITE_RANGE, basic_range[6], 2), '1,
               "COMMAND_STATUS after management reset");
    settle();
    check_range(1, basic_range[6]);
    wait_cycles(100);
    drain("mgmt_reset");
    handshake_mgmt_cases();
  endtask

  task automatic test_edges();
    logic [45:0] top_base;
    logic [45:0] base;
    logic [127:0] entry;
    int k_list [0:3];
    logic [127:0] chunk_maps [0:3];
    int k;
    int s;
    int ileave_list [0:3];
    write_control(20, 6);

    // Top of the line space: every first line of the last 4 KB with every length
    top_base = 46'h3FFF_FFFF_FF80;
    write_range(8'h31, make_range(1'b1, 46'h3FFF_FFFF_F000, 3'd0, 8'h5C, 5'd0));
    for (int h = 0; h < 8; h++) begin
      /* verilator unroll_disable */
      write_desc(h, 63, 9 % DESC_PER_BUCKET, {8'd0, make_desc(1'b1, top_base, 46'h3FFF_FFFF_FFFF, 8'h31, 1'b1, 1'b1)}, 1'b0);
    end
    stage({64'h5555_5555_5555_5555, 64'hFFFF_FFFF_FFFF_FFFF});
    command(5, 0, 8'h31, 0, 1'b0, 1'b0);
    for (int f = 0; f < 64; f++) begin
      /* verilator unroll_disable */
      for (int len = 0; len < 64; len++) begin
        /* verilator unroll_disable */
        host_queue[(f + len) % 8].push_back(pack_request((f ^ len) & 1, len, free_tag((f + len) % 8),
                                                         46'h3FFF_FFFF_FFC0 + 46'(f), 31));
      end
    end
    // Just below the top: second-last 4 KB block, where crossings reach the last block
    for (int f = 0; f < 64; f += 7) begin
      /* verilator unroll_disable */
      for (int len = 0; len < 64; len += 3) begin
        /* verilator unroll_disable */
        host_queue[(f + len) % 8].push_back(pack_request(len & 1, len, free_tag((f + len) % 8),
                                                         46'h3FFF_FFFF_FF80 + 46'(f), 31));
      end
    end
    drain("top lines");

    // Chunk edges of ranges of 128 x 2^k lines; descriptors reach past the 128th chunk
    // Alternating bitmaps put a clear chunk beside a set one at every chunk edge
    k_list = '{0, 1, 3, 6};
    chunk_maps = '{{4{32'h5555_5555}}, {4{32'hAAAA_AAAA}}, {32'hFFFF_FFFF, 32'h0F0F_F0F0, 32'h5555_5555, 32'hFFFF_FFFE},
                   {32'h5555_5555, 32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h0F0F_F0F0}};
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      k = k_list[i];
      s = 4 + i;
      base = (46'(10 + i) << 20) + 46'h1234;
      write_range(8'h40 + 8'(i), make_range(1'b1, 46'(i + 1) << 30, 3'(s), 8'(i * 40), 5'(k)));
      write_desc(s, 10 + i, i, {8'd0, make_desc(1'b1, base, base + (46'd130 << k) - 46'd1, 8'h40 + 8'(i), 1'b1, 1'b1)}, 1'b0);
      write_bitmap(s, 8'h40 + 8'(i), chunk_maps[i]);
      for (int c = 0; c <= 130; c++) begin
        /* verilator unroll_disable */
        host_queue[s].push_back(pack_request(1'b1, 0, free_tag(s), base + (46'(c) << k), 31));
        if (c > 0) host_queue[s].push_back(pack_request(1'b1, 1, free_tag(s), base + (46'(c) << k) - 46'd1, 31));
        if (k > 0) host_queue[s].push_back(pack_request(1'b1, 0, free_tag(s), base + (46'(c + 1) << k) - 46'd1, 31));
      end
      for (int n = 0; n < 40; n++) begin
        /* verilator unroll_disable */
        host_queue[s].push_back(pack_request(1'b1, int'(rnd_range(31, 0, 63)), free_tag(s),
                                             base + 46'(rnd_range(31, 0, (130 << k) - 1)), 31));
      end
      // Same lines from another slice: not the owner
      host_queue[(s + 1) % 8].push_back(pack_request(1'b1, 0, free_tag((s + 1) % 8), base, 31));
    end
    drain("chunk edges");

    // Large chunk shifts in bucket 0 at bucket shift 40, at chunk edges near both ends
    write_control(40, 6);
    k_list = '{13, 20, 27, 31};
    quick_mode = 1'b1;
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      base = 46'h0012_3456_7000 + 46'(i * 64);
      stage(make_range(1'b1, 46'(i + 5) << 33, 3'(i), 8'(i * 40 + 3), 5'(k_list[i])));
      command(3, i, 8'h48 + 8'(i), 0, 1'b0, 1'b0);
      stage({8'd0, make_desc(1'b1, base, base + (46'd130 << k_list[i]) - 46'd1, 8'h48 + 8'(i), 1'b1, 1'b1)});
      command(1, i, 0, 0, 1'b0, 1'b0);
      stage(chunk_maps[i]);
      command(5, i, 8'h48 + 8'(i), 0, 1'b0, 1'b0);
    end
    quick_mode = 1'b0;
    quick_check("large chunk shifts");
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      k = k_list[i];
      base = 46'h0012_3456_7000 + 46'(i * 64);
      for (int c = 0; c <= 130; c++) begin
        /* verilator unroll_disable */
        if (c < 8 || (c > 60 && c < 68) || c > 122) begin
          host_queue[i].push_back(pack_request(1'b1, 0, free_tag(i), base + (46'(c) << k), 31));
          if (c > 0) host_queue[i].push_back(pack_request(1'b1, 1, free_tag(i), base + (46'(c) << k) - 46'd1, 31));
          host_queue[i].push_back(pack_request(1'b1, 0, free_tag(i), base + (46'(c + 1) << k) - 46'd1, 31));
        end
      end
    end
    drain("large chunk shifts");
    write_control(20, 6);

    // 4 KB crossings in bucket 2 of host 2
    write_range(8'h02, make_range(1'b1, 46'h0000_0100_0000, 3'd2, 8'h11, 5'd13));
    write_desc(2, 2, 1, {8'd0, make_desc(1'b1, 46'd2 << 20, (46'd3 << 20) - 46'd1, 8'h02, 1'b1, 1'b1)}, 1'b0);
    write_bitmap(2, 8'h02, '1);
    for (int x = 0; x < 64; x += 3) begin
      /* verilator unroll_disable */
      for (int len = 61 - x; len <= 65 - x; len++) begin
        /* verilator unroll_disable */
        if (len >= 0 && len < 64) begin
          host_queue[2].push_back(pack_request(x & 1, len, free_tag(2), (46'd2 << 20) + 46'h4C0 + 46'(x), 31));
        end
      end
    end
    drain("4 KB crossings");

    // Interleave positions with aligned and misaligned pool offsets
    ileave_list = '{6, 17, 32, 43};
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      write_control(20, ileave_list[i]);
      check_control();
      entry = make_range(1'b1, (46'(rnd64(31)) >> ileave_list[i]) << ileave_list[i], 3'd2, 8'(i + 7), 5'd13);
      write_range(8'h02, entry);
      entry[RANGE_OFFSET_LSB +: 46] = entry[RANGE_OFFSET_LSB +: 46] | (46'd1 << (ileave_list[i] - 1 - int'(rnd_range(31, 0, 2))));
      write_range(8'h02, entry);
      entry[RANGE_VALID] = 1'b0;
      if (i == 2) write_range(8'h03, entry);
      check_range(2, 8'h02);
      for (int n = 0; n < 64; n++) host_queue[2].push_back(pack_request(n & 1, int'(rnd_range(31, 0, 3)), free_tag(2),
                                                                         (46'd2 << 20) + 46'(rnd_range(31, 0, 1000000)), 31));
      drain("interleave");
    end

    // Control limits
    write_control(41, 10);
    write_control(20, 5);
    write_control(20, 44);
    check_control();
    write_control(40, 43);
    check_control();
    for (int n = 0; n < 16; n++) host_queue[2].push_back(pack_request(1'b0, 0, free_tag(2), (46'd2 << 40) + 46'(n * 4096), 31));
    drain("bucket shift 40");

    // Every bucket shift: the index bits all ones give bucket 63, all zeros bucket 0
    write_control(20, 6);
    write_range(8'h32, make_range(1'b1, 46'h0000_0040_0000, 3'd1, 8'hC3, 5'd13));
    quick_mode = 1'b1;
    stage({8'd0, make_desc(1'b1, 46'd0, 46'h3FFF_FFFF_FFFF, 8'h32, 1'b1, 1'b0)});
    for (int h = 0; h < 8; h++) command(1, h, 0, 3, 1'b0, 1'b0);
    quick_mode = 1'b0;
    quick_check("bucket 0");
    for (int b = 0; b <= BUCKET_SHIFT_MAX; b++) begin
      /* verilator unroll_disable */
      write_control(b, 6);
      for (int h = 0; h < 8; h++) begin
        /* verilator unroll_disable */
        host_queue[h].push_back(pack_request(1'b0, 0, free_tag(h), 46'h3FFF_FFFF_FFFF, 31));
        host_queue[h].push_back(pack_request(1'b0, 0, free_tag(h), 46'h3FFF_FFFF_FFFF ^ (46'd63 << b), 31));
      end
      wait_sent(200, $sformatf("bucket shift %0d", b));
    end
    drain("bucket shifts");
  endtask

  // REGISTER HANDSHAKE CASES
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0600;

  // Core reset of the minimum width, three management cycles
  task automatic core_reset_min();
    rst_n = 1'b0;
    #12.0;
    rst_n = 1'b1;
  endtask

  // Polls MGMT_STATUS until the core side is ready again
  task automatic wait_core_ready(input string where);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h1;
    while (data[0] !== 1'b0 && polls < 200) begin
      reg_read(ADDR_MGMT_STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b0) fail($sformatf("%s: core_in_reset never cleared", where));
  endtask

  // Reads refused_access, then clears the sticky bits
  task automatic take_refused(output bit refused);
    logic [31:0] data;
    reg_read(ADDR_MGMT_STATUS, data);
    refused = data[2];
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
  endtask

  task automatic handshake_core_cases();
    logic [31:0] data;
    logic [31:0] value;
    bit aborted;
    bit refused;
    int latency;
    int served;
    int cut_refused;
    longint start;

    // Access starting as the core leaves reset: either outcome in the first four cycles, served later
    served = 0;
    for (int k = 0; k < 5; k++) begin
      /* verilator unroll_disable */
      @(negedge clk);
      rst_n = 1'b0;
      #12.0;
      @(posedge mgmt_clk);
      #0.2;
      rst_n = 1'b1;
      repeat (k) @(posedge mgmt_clk);
      value = {18'd0, 6'(7 + k), 2'd0, 6'(k)};
      cfg_access(1'b1, ADDR_CONTROL, value, data, aborted);
      if (aborted) fail("write as the core leaves reset aborted");
      take_refused(refused);
      reg_read(ADDR_CONTROL, data);
      if (refused && data !== CONTROL_RESET) fail($sformatf("refused CONTROL write %0d cycles after reset took effect: %08h", k + 1, data));
      if (!refused && data !== value) fail($sformatf("served CONTROL write %0d cycles after reset reads %08h", k + 1, data));
      if (refused && k >= 4) fail($sformatf("CONTROL write %0d management cycles after the core reset was refused", k + 1));
      if (!refused) served++;
      if (!refused) begin
        exp_bshift = value[5:0];
        exp_ileave = value[13:8];
      end
      wait_core_ready("core leaving reset");
      write_control(10 + k, 20 + k);
      check_control();
    end
    $display("core_reset: accesses at the end of a core reset, %0d of 5 served", served);

    // Core reset while a write waits for the core
    fork
      cfg_access(1'b1, ADDR_CONTROL, 32'h0000_0A15, data, aborted);
      begin
        @(posedge cfg_req);
        @(negedge clk);
        core_reset_min();
      end
    join
    if (aborted) fail("write across a core reset aborted");
    reg_read(ADDR_MGMT_STATUS, data);
    if (data[2:1] !== 2'b11) fail($sformatf("write cut by a core reset: MGMT_STATUS %08h, expected refused and reset seen", data));
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
    wait_core_ready("write cut by a core reset");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, '1, "CONTROL after a write cut by a core reset");

    // Core reset again as soon as the core is ready, with a write starting in that cycle
    for (int n = 0; n < 2; n++) begin
      /* verilator unroll_disable */
      fork
        cfg_access(1'b1, ADDR_CONTROL, 32'h0000_0B16, data, aborted);
        begin
          @(negedge mgmt_clk);
          #(1.2 * real'(n));
          core_reset_min();
        end
      join
      if (aborted) fail("write at a second core reset aborted");
      take_refused(refused);
      wait_core_ready("after the second core reset");
      reg_expect(ADDR_CONTROL, CONTROL_RESET, '1, refused ? "CONTROL after a refused write at a core reset" :
                 "CONTROL after a write ahead of a core reset");
    end

    // Core reset near the acknowledge of a read
    cut_refused = 0;
    write_control(12, 9);
    start = cycle;
    reg_read(ADDR_CONTROL, data);
    latency = int'(cycle - start);
    for (int d = 2; d <= 38; d += 6) begin
      /* verilator unroll_disable */
      value = {18'd0, 6'(6 + d % 30), 2'd0, 6'(d % 40)};
      write_control(d % 40, 6 + d % 30);
      fork
        cfg_access(1'b0, ADDR_CONTROL, '0, data, aborted);
        begin
          @(posedge cfg_req);
          repeat (d) @(posedge clk);
          @(negedge clk);
          core_reset_min();
        end
      join
      if (aborted) fail("read across a core reset aborted");
      take_refused(refused);
      if (refused) cut_refused++;
      if (!refused && data !== value) fail($sformatf("read cut %0d cycles in returned %08h with refused_access clear, expected %08h", d, data, value));
      if (refused && data !== 32'd0) fail($sformatf("refused read cut %0d cycles in returned %08h", d, data));
      wait_core_ready("read cut by a core reset");
    end
    $display("core_reset: read acknowledge takes %0d cycles, %0d of 7 reads cut by a reset were refused", latency,
             cut_refused);
    if (cut_refused == 0 || cut_refused == 7) fail("core resets around the read acknowledge did not reach both outcomes");

    wait_links_ready("after the handshake cases");
    check_control();
  endtask

  task automatic handshake_mgmt_cases();
    logic [31:0] data;
    bit aborted;
    logic [31:0] words [0:2];
    int accesses_cut;
    accesses_cut = 0;
    words = '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666};
    for (int w = 1; w < 4; w++) begin
      /* verilator unroll_disable */
      reg_write(ADDR_DATA0 + 16'(4 * w), words[w - 1]);
      data_reg[w] = words[w - 1];
      data_known[w] = 1'b1;
    end

    // Reads cut by one or two management resets, then a read that must return its own data
    for (int twice = 0; twice < 2; twice++) begin
      /* verilator unroll_disable */
      for (int k = twice; k < 8; k += 1 + twice) begin
        /* verilator unroll_disable */
        for (int cut = 0; cut <= twice; cut++) begin
          /* verilator unroll_disable */
          fork
            cfg_access(1'b0, ADDR_DATA0 + 16'(4 + 8 * cut), '0, data, aborted);
            begin
              @(posedge cfg_req);
              repeat (k) @(posedge mgmt_clk);
              #0.3;
              mgmt_rst_n = 1'b0;
              #12.0;
              mgmt_rst_n = 1'b1;
            end
          join
          if (aborted) accesses_cut++;
        end
        reg_read(ADDR_DATA0 + 16'd8, data);
        if (data !== words[1]) fail($sformatf("read after %0d management resets (cut %0d cycles in) returned %08h, expected %08h",
                                              twice + 1, k, data, words[1]));
      end
    end
    reg_expect(ADDR_DATA0 + 16'd12, words[2], '1, "read after the management reset cases");
    $display("mgmt_reset: %0d of 16 reads cut by a management reset, each followed by a read of its own data",
             accesses_cut);
    check_mgmt_status(1'b0, 1'b1, 1'b0);
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
  endtask

  // Drain of a group while the host keeps a second range of it busy
  task automatic group_drain_case();
    basic_range[0] = 8'h01;
    quick_mode = 1'b1;
    write_range(8'h01, make_range(1'b1, basic_offset(0), 3'd0, 8'h30, 5'd13));
    write_desc(0, 0, 0, {8'd0, make_desc(1'b1, 46'd0, (46'd1 << 20) - 46'd1, 8'h01, 1'b1, 1'b1)}, 1'b0);
    write_bitmap(0, 8'h01, '1);
    quick_mode = 1'b0;
    quick_check("group drain tables");
    write_range(8'h00, make_range(1'b1, basic_offset(0), 3'd0, 8'h20, 5'd13));
    for (int i = 0; i < 8; i++) cpl_chain[i] = 1'b1;
    host_mode[0] = MODE_OWN;
    host_rate[0] = 25;
    wait_cycles(60);
    command(8, 0, 8'h00, 0, 1'b0, 1'b0);
    wait_cycles(100);
    command(7, 0, 8'h00, 0, 1'b0, 1'b0);
    wait_cycles(100);
    $display("revoke: host 0 sent %0d requests in the run, the last ones to range 1 while both group drains ran", sent_count[0]);
    stop_traffic();
    for (int i = 0; i < 8; i++) cpl_chain[i] = 1'b0;
    drain("group drain");
  endtask

  // COUNT OF ONE
  // Slice k counts reads to group k-1 mod 16, which the counter bursts of the revoke run leave out of
  // that slice. Each slice holds one read, and its completion leaves channel k in the same cycle as a
  // completion for no request leaves channel k+1, so both reach the counter while it reads 1.
  function automatic int one_group(int k);
    return (k + 15) % 16;
  endfunction

  task automatic count_of_one();
    int waited;
    for (int i = 0; i < 8; i++) cpl_hold[i] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      host_queue[k].push_back(pack_request(1'b0, 0, free_tag(k),
                                           (46'(rnd_range(31, 0, 1048575)) << 9) | (46'(k) << 6) | 46'(one_group(k)), 31));
    end
    wait_sent(200, "count of one");
    wait_cycles(cpl_delay_max + 2);

    // One slice a cycle: channel k releases the held completion of slice k while channel k+1 sends the
    // completion for no request, which goes ahead of its own held one
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      @(negedge clk);
      cpl_hold[k] = 1'b0;
      cpl_inject[(k + 1) % 8].push_back({3'(k), 4'(one_group(k)), parity_tab[0][one_group(k)], 12'hFFF});
    end
    waited = 0;
    while (!links_quiet() && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!links_quiet()) fail("count of one: completions did not drain");
    wait_cycles(8);

    // The second completion finds the counter at zero in every slice
    exp_underflow = 8'hFF;
    check_core_status();
    quick_mode = 1'b1;
    command(9, 0, 0, 0, 1'b0, 1'b0);
    quick_mode = 1'b0;
  endtask

  task automatic test_count_of_one();
    quick_mode = 1'b1;
    stage(make_range(1'b1, 46'd0, 3'd0, 8'h52, 5'd13));
    for (int k = 0; k < 8; k++) command(3, k, counter_range(one_group(k)), 0, 1'b0, 1'b0);
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      stage({8'd0, make_desc(1'b1, 46'd0, 46'h3FFF_FFFF_FFFF, counter_range(one_group(k)), 1'b1, 1'b0)});
      command(1, k, one_group(k), k, 1'b0, 1'b0);
    end
    quick_mode = 1'b0;
    quick_check("count of one tables");

    // Both parities, each followed by revokes that drain at once because every counter is back at zero
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      count_of_one();
      quick_mode = 1'b1;
      for (int k = 0; k < 8; k++) command(7, k, counter_range(one_group(k)), 0, 1'b0, 1'b0);
      quick_mode = 1'b0;
      quick_check("revoke after count of one");
    end
    drain("count of one");
  endtask

  // SINGLE ERRORS IN EVERY SLOT
  // Slot d of slice k holds one descriptor in bucket d with data bit error_bits[(d + k) mod 12] flipped,
  // so each slot sees eight of the positions. These cover every high part and twelve low parts of the
  // syndrome, and the requests touch the base and the bound in both directions, so a missed or a wrong
  // correction changes an outcome.
  localparam logic [7:0] SLOT_RANGE = 8'h5A;

  task automatic test_slot_errors();
    int error_bits [0:11];
    logic [127:0] entry;
    logic [127:0] word;
    int d;
    error_bits = '{0, 6, 14, 25, 27, 33, 48, 62, 84, 72, 93, 101};

    // Reserved bits of the range entry are read back from every slice at the end
    entry = make_range(1'b1, 46'd0, 3'd5, 8'h6E, 5'd13);
    entry[127:63] = 65'(rnd64(31)) ^ (65'(rnd64(31)) << 30) ^ (65'd1 << 64);
    quick_mode = 1'b1;
    write_range(SLOT_RANGE, entry);

    word = secded_encode(make_desc(1'b1, 46'd0, 46'h3FFF_FFFF_FFFF, SLOT_RANGE, 1'b1, 1'b1));
    for (int e = 0; e < DESC_PER_BUCKET; e++) begin
      /* verilator unroll_disable */
      stage(word ^ (128'd1 << error_bits[e]));
      for (int k = 0; k < 8; k++) begin
        /* verilator unroll_disable */
        d = (e - k + DESC_PER_BUCKET) % DESC_PER_BUCKET;
        command(1, k, d, d, 1'b1, 1'b0);
      end
    end
    quick_mode = 1'b0;
    quick_check("slot errors");

    // With bucket_shift 0 the bucket is first[5:0], so lines b and 2^46-64+b reach bucket b
    for (int b = 0; b < DESC_PER_BUCKET; b++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        /* verilator unroll_disable */
        host_queue[k].push_back(pack_request(1'b0, 0, free_tag(k), 46'(b), 31));
        host_queue[k].push_back(pack_request(1'b1, 0, free_tag(k), 46'(b), 31));
        host_queue[k].push_back(pack_request(1'b0, 63 - b, free_tag(k), 46'h3FFF_FFFF_FFC0 | 46'(b), 31));
        host_queue[k].push_back(pack_request(1'b1, 63 - b, free_tag(k), 46'h3FFF_FFFF_FFC0 | 46'(b), 31));
      end
    end
    drain("slot errors");
    $display("slot_errors: rejects by reason ECC %0d miss %0d perm %0d, passed %0d", rej_reason[REASON_ECC],
             rej_reason[REASON_MISS], rej_reason[REASON_PERMISSION], host_pass[0] + host_pass[1] + host_pass[2] +
             host_pass[3] + host_pass[4] + host_pass[5] + host_pass[6] + host_pass[7]);
    if (rej_reason[REASON_ECC] != 0 || rej_reason[REASON_MISS] != 0) fail("slot_errors: a single error was not corrected");
    for (int k = 0; k < 8; k++) check_range_high(k, SLOT_RANGE);
    quick_check("range reads");
  endtask

  // Bits 127:64 of a range entry are only seen through READ_RANGE. As with the quick table writes, the
  // read is done before the next register access reaches the core, and quick_check confirms it.
  task automatic check_range_high(input int slice, input int r);
    logic [31:0] word;
    word = {11'd0, 1'b0, 4'd0, 8'(r), 1'b0, 3'(slice), OP_READ_RANGE};
    note_operation(OP_READ_RANGE, slice, 0);
    reg_write(ADDR_COMMAND, word);
    exp_cmd_word = word;
    cmd_word_known = 1'b1;
    quick_expected = command_status(1'b0, 1'b1, 1'b0, 4, r, slice);
    quick_pending = 1'b1;
    reg_expect(ADDR_RDATA0 + 16'd8, range_tab[0][r][95:64], '1, $sformatf("READ_RANGE slice %0d word 2", slice));
    reg_expect(ADDR_RDATA0 + 16'd12, range_tab[0][r][127:96], '1, $sformatf("READ_RANGE slice %0d word 3", slice));
  endtask

  // RUN CONTROL
  bit tests_go = 1'b0;
  bit test_ended = 1'b0;

  initial begin
    int unused;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    host_stop = 1'b0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    traffic_defaults();

    // Model state is set after time zero; at time zero the simulator's elaboration tries to fold these loops
    #0.01;
    set_sizes();
    abandon_traffic();
    reset_model();
    clear_stats();
    registers_after_core_reset();
    for (int h = 0; h < 8; h++) basic_range[h] = 8'(h);
    case (test_name)
      "workload": for (int i = 0; i < 8; i++) chan_credits[i] = 12;
      "core_reset": for (int i = 0; i < 8; i++) chan_credits[i] = 31;
      "random_channels": begin
        for (int i = 0; i < 8; i++) chan_credits[i] = 16;
        cpl_delay_max = 20;
      end
      "hotspot": begin
        for (int i = 0; i < 8; i++) chan_credits[i] = 31;
        chan_free_max = 1;
      end
      "mixed": begin
        for (int i = 0; i < 8; i++) begin
          /* verilator unroll_disable */
          chan_credits[i] = int'(rnd_range(30, 1, 31));
          rej_credits[i] = int'(rnd_range(30, 1, 31));
        end
        chan_free_max = 6;
        cpl_delay_max = 30;
      end
      default: ;
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    wait_cycles(10);
    #0.77;
    mgmt_rst_n = 1'b1;
    #1.1;
    rst_n = 1'b1;
    wait_links_ready("after power-on reset");
    check_mgmt_status(1'b0, 1'b1, 1'b0);
    reg_write(ADDR_MGMT_STATUS, 32'h0000_0006);
    check_mgmt_status(1'b0, 1'b0, 1'b0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    check_control();
    check_core_status();

    tests_go = 1'b1;
    wait (test_ended);
    finish_run();
  end

  // Each run body is its own process, so no one process holds every run
  string run_names [0:11] = '{"workload", "latency", "random_channels", "hotspot", "mixed", "ecc", "revoke",
                               "core_reset", "mgmt_reset", "edges", "count_of_one", "slot_errors"};

  initial begin
    bit known;
    wait (tests_go);
    known = 1'b0;
    foreach (run_names[i]) if (run_names[i] == test_name) known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "latency") begin
      test_latency();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "random_channels") begin
      test_random_channels();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "hotspot") begin
      test_hotspot();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mixed") begin
      test_mixed();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "ecc") begin
      test_ecc();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "revoke") begin
      test_revoke();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "mgmt_reset") begin
      test_mgmt_reset();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "edges") begin
      test_edges();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "count_of_one") begin
      test_count_of_one();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "slot_errors") begin
      test_slot_errors();
      test_ended = 1'b1;
    end
  end


  task automatic finish_run();
    longint sent;
    if (error_count == 0) check_core_status();
    if (links_quiet()) activity_checkpoint("end of run");
    else fail("activity: the run ended with requests in flight");
    if (windows_checked == 0) fail("activity: no window was judged");
    $display("activity: %0d windows judged over %0d memories", windows_checked,
             judged_units());
    sent = 0;
    for (int i = 0; i < 8; i++) sent += sent_count[i];
    $display("summary: %0d requests, %0d to channels, %0d rejects, %0d register accesses averaging %0d cycles, %0d cycles",
             sent, chan_count[0] + chan_count[1] + chan_count[2] + chan_count[3] + chan_count[4] + chan_count[5] +
             chan_count[6] + chan_count[7], rej_count[0] + rej_count[1] + rej_count[2] + rej_count[3] + rej_count[4] +
             rej_count[5] + rej_count[6] + rej_count[7], access_count,
             access_count > 0 ? access_cycles / access_count : 0, cycle);
    $display("rejects by reason: wrap %0d cross %0d ecc %0d miss %0d perm %0d invalid %0d owner %0d chunk_range %0d chunk_denied %0d",
             rej_reason[1], rej_reason[2], rej_reason[3], rej_reason[4], rej_reason[5], rej_reason[6], rej_reason[7],
             rej_reason[8], rej_reason[9]);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $error("bench found errors");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    limit = 600000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    fail("watchdog: run passed its cycle limit");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (error_count > error_limit) begin
      $display("too many errors");
      $error("bench found errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
