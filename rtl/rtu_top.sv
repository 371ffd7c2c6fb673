// Translation unit top: eight slices, crossbar, completion return and register port.
module rtu_top
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          mgmt_clk,
  input  logic                          mgmt_rst_n,

  input  logic [7:0]                    host_req_valid,
  input  logic [8*HREQ_W-1:0]           host_req_data,
  output logic [7:0]                    host_req_credit,
  output logic [7:0]                    host_rej_valid,
  output logic [8*REJ_W-1:0]            host_rej_data,
  input  logic [7:0]                    host_rej_credit,

  output logic [7:0]                    chan_req_valid,
  output logic [8*CREQ_W-1:0]           chan_req_data,
  input  logic [7:0]                    chan_req_credit,
  input  logic [7:0]                    chan_cpl_valid,
  input  logic [8*CPL_W-1:0]            chan_cpl_data,
  output logic [7:0]                    chan_cpl_credit,

  input  logic                          cfg_req,
  input  logic                          cfg_we,
  input  logic [15:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [35:0]                   scan_in,      // 0-2 clk, 3 mgmt_clk, 4+4k+j slice k chain j
  output logic [35:0]                   scan_out
);

  localparam int S = NUM_SLICES;
  localparam int C = NUM_CHANNELS;
  localparam int HREQ_USED_W = HREQ_LINE_LSB + LINE_W;    // bits 95:65 are reserved
  localparam int SLICE_LSB = CREQ_TAG_LSB + CTAG_SLICE_LSB;
  localparam int XREQ_W = CREQ_STORED_W - 3;               // the crossbar puts the slice field back

  // RESETS
  logic core_reset_n;
  logic mgmt_reset_n;

  rtu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  rtu_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .rst_n_out (mgmt_reset_n)
  );

  // RESET STAGES
  // The synchronized core reset reaches every unit of the top and every slice through a stage register
  // of its own, placed by its loads, so that no reset path crosses the die in one cycle with a large
  // fanout. The assertion passes through the stages' clears; every unit and every slice's rst_n pin is
  // released one cycle after the synchronizer. The bus stations hold their stages inside.
  logic [S-1:0] slice_reset_n;
  logic         xbar_reset_n;
  logic         router_reset_n;
  logic         sequencer_reset_n;
  logic         bridge_reset_n;

  for (genvar k = 0; k < S; k++) begin : g_slice_reset
    rtu_reset_stage u_reset_stage (
      .clk       (clk),
      .rst_n_in  (core_reset_n),
      .rst_n_out (slice_reset_n[k])
    );
  end

  rtu_reset_stage u_xbar_reset_stage (
    .clk       (clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (xbar_reset_n)
  );

  rtu_reset_stage u_router_reset_stage (
    .clk       (clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (router_reset_n)
  );

  rtu_reset_stage u_sequencer_reset_stage (
    .clk       (clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (sequencer_reset_n)
  );

  rtu_reset_stage u_bridge_reset_stage (
    .clk       (clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (bridge_reset_n)
  );

  // The chains of the top itself are stitched after placement, so they are tied off here.
  assign scan_out[3:0] = '0;

  // SLICE PORTS
  logic [S-1:0]                    slice_req_valid;
  logic [S-1:0][HREQ_W-1:0]        slice_req_data;
  logic [S-1:0]                    slice_req_credit;
  logic [S-1:0]                    slice_rej_valid;
  logic [S-1:0][REJ_W-1:0]         slice_rej_data;
  logic [S-1:0]                    slice_rej_credit;
  logic [S-1:0]                    slice_xreq_valid;
  logic [S-1:0][2:0]               slice_xreq_chan;
  logic [S-1:0][CREQ_W-1:0]        slice_xreq_data;
  logic [S-1:0]                    slice_xcredit_valid;
  logic [S-1:0][2:0]               slice_xcredit_chan;
  logic [S-1:0]                    slice_cpl0_valid;
  logic [S-1:0][CPL_INFO_W-1:0]    slice_cpl0_data;
  logic [S-1:0]                    slice_cpl1_valid;
  logic [S-1:0][CPL_INFO_W-1:0]    slice_cpl1_data;
  logic [S-1:0]                    slice_cfg_done;
  logic [S-1:0]                    slice_cfg_rdata_valid;
  logic [S-1:0][31:0]              slice_cfg_rdata;
  logic [S-1:0]                    slice_clearing;
  logic [S-1:0]                    slice_underflow;

  // crossbar and completion router ports
  logic [S-1:0]                    xbar_req_valid;
  logic [S-1:0][2:0]               xbar_req_chan;
  logic [S-1:0][XREQ_W-1:0]        xbar_req_data;
  logic [S-1:0]                    xbar_credit_valid;
  logic [S-1:0][2:0]               xbar_credit_chan;
  logic [S-1:0]                    router_first_valid;
  logic [S-1:0][CPL_INFO_W-1:0]    router_first_info;
  logic [S-1:0]                    router_second_valid;
  logic [S-1:0][CPL_INFO_W-1:0]    router_second_info;

  // HOST LINKS
  // Every link is registered at the west pins (H0). Slices in columns 2 and 3 get a second
  // station on the spine (H1). Every slice has one between slice and crossbar (X0).
  for (genvar k = 0; k < S; k++) begin : gen_host
    logic [1:0]             pin_fwd_valid;
    logic [HREQ_USED_W-1:0] pin_fwd_data;
    logic [1:0]             pin_rev_valid;
    logic [REJ_W-1:0]       pin_rev_data;
    logic [1:0]             slice_fwd_valid;
    logic [HREQ_USED_W-1:0] slice_fwd_data;

    rtu_bus_station #(
      .FWD_VALID_W (2),
      .FWD_DATA_W  (HREQ_USED_W),
      .REV_VALID_W (2),
      .REV_DATA_W  (REJ_W)
    ) u_h0 (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .fwd_valid_in  ({host_rej_credit[k], host_req_valid[k]}),
      .fwd_data_in   (host_req_data[k*HREQ_W +: HREQ_USED_W]),
      .fwd_valid_out (pin_fwd_valid),
      .fwd_data_out  (pin_fwd_data),
      .rev_valid_in  (pin_rev_valid),
      .rev_data_in   (pin_rev_data),
      .rev_valid_out ({host_rej_valid[k], host_req_credit[k]}),
      .rev_data_out  (host_rej_data[k*REJ_W +: REJ_W])
    );

    if ((k % 4) >= 2) begin : gen_h1
      rtu_bus_station #(
        .FWD_VALID_W (2),
        .FWD_DATA_W  (HREQ_USED_W),
        .REV_VALID_W (2),
        .REV_DATA_W  (REJ_W)
      ) u_h1 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .fwd_valid_in  (pin_fwd_valid),
        .fwd_data_in   (pin_fwd_data),
        .fwd_valid_out (slice_fwd_valid),
        .fwd_data_out  (slice_fwd_data),
        .rev_valid_in  ({slice_rej_valid[k], slice_req_credit[k]}),
        .rev_data_in   (slice_rej_data[k]),
        .rev_valid_out (pin_rev_valid),
        .rev_data_out  (pin_rev_data)
      );
    end else begin : gen_direct
      assign slice_fwd_valid = pin_fwd_valid;
      assign slice_fwd_data = pin_fwd_data;
      assign pin_rev_valid = {slice_rej_valid[k], slice_req_credit[k]};
      assign pin_rev_data = slice_rej_data[k];
    end

    assign slice_req_valid[k] = slice_fwd_valid[0];
    assign slice_rej_credit[k] = slice_fwd_valid[1];
    assign slice_req_data[k] = HREQ_W'(slice_fwd_data);
  end

  // SLICE TO CROSSBAR
  for (genvar k = 0; k < S; k++) begin : gen_cross
    logic [XREQ_W-1:0] kept_data;

    assign kept_data = {slice_xreq_data[k][CREQ_STORED_W-1:SLICE_LSB+3], slice_xreq_data[k][SLICE_LSB-1:0]};

    // The first matching iteration reads the arrivals directly, so even the slices next to the
    // crossbar need this register: without it their clock-to-output and the spine wire took
    // 250 ps of the placed crossbar accept path.
    rtu_bus_station #(
      .FWD_VALID_W (1),
      .FWD_DATA_W  (3 + XREQ_W),
      .REV_VALID_W (3),
      .REV_DATA_W  (3 + 2 * CPL_INFO_W)
    ) u_x0 (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .fwd_valid_in  (slice_xreq_valid[k]),
      .fwd_data_in   ({slice_xreq_chan[k], kept_data}),
      .fwd_valid_out (xbar_req_valid[k]),
      .fwd_data_out  ({xbar_req_chan[k], xbar_req_data[k]}),
      .rev_valid_in  ({router_second_valid[k], router_first_valid[k], xbar_credit_valid[k]}),
      .rev_data_in   ({router_second_info[k], router_first_info[k], xbar_credit_chan[k]}),
      .rev_valid_out ({slice_cpl1_valid[k], slice_cpl0_valid[k], slice_xcredit_valid[k]}),
      .rev_data_out  ({slice_cpl1_data[k], slice_cpl0_data[k], slice_xcredit_chan[k]})
    );
  end

  // CROSSBAR
  logic [C-1:0]                    xbar_chan_valid;
  logic [C-1:0][CREQ_STORED_W-1:0] xbar_chan_data;
  logic [C-1:0]                    xbar_chan_credit;

  rtu_xbar u_xbar (
    .clk          (clk),
    .rst_n        (xbar_reset_n),
    .test_mode    (test_mode),
    .req_valid    (xbar_req_valid),
    .req_chan     (xbar_req_chan),
    .req_data     (xbar_req_data),
    .credit_valid (xbar_credit_valid),
    .credit_chan  (xbar_credit_chan),
    .chan_valid   (xbar_chan_valid),
    .chan_data    (xbar_chan_data),
    .chan_credit  (xbar_chan_credit)
  );

  // COMPLETION ROUTER
  logic [C-1:0]                    router_cpl_valid;
  logic [C-1:0][2:0]               router_cpl_slice;
  logic [C-1:0][CPL_INFO_W-1:0]    router_cpl_info;
  logic [C-1:0]                    router_cpl_credit;

  rtu_cpl_router u_cpl_router (
    .clk          (clk),
    .rst_n        (router_reset_n),
    .test_mode    (test_mode),
    .cpl_valid    (router_cpl_valid),
    .cpl_slice    (router_cpl_slice),
    .cpl_info     (router_cpl_info),
    .cpl_credit   (router_cpl_credit),
    .first_valid  (router_first_valid),
    .first_info   (router_first_info),
    .second_valid (router_second_valid),
    .second_info  (router_second_info)
  );

  // CHANNEL LINKS
  for (genvar c = 0; c < C; c++) begin : gen_chan
    rtu_bus_station #(
      .FWD_VALID_W (2),
      .FWD_DATA_W  (CREQ_STORED_W),
      .REV_VALID_W (2),
      .REV_DATA_W  (3 + CPL_INFO_W)
    ) u_c0 (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .fwd_valid_in  ({router_cpl_credit[c], xbar_chan_valid[c]}),
      .fwd_data_in   (xbar_chan_data[c]),
      .fwd_valid_out ({chan_cpl_credit[c], chan_req_valid[c]}),
      .fwd_data_out  (chan_req_data[c*CREQ_W +: CREQ_STORED_W]),
      .rev_valid_in  ({chan_cpl_valid[c], chan_req_credit[c]}),
      .rev_data_in   (chan_cpl_data[c*CPL_W + CTAG_PARITY +: 3 + CPL_INFO_W]),
      .rev_valid_out ({router_cpl_valid[c], xbar_chan_credit[c]}),
      .rev_data_out  ({router_cpl_slice[c], router_cpl_info[c]})
    );

    assign chan_req_data[c*CREQ_W + CREQ_STORED_W +: CREQ_W - CREQ_STORED_W] = '0;
  end

  // REGISTER PORT AND SEQUENCER
  logic                        reg_valid;
  logic                        reg_we;
  logic [15:0]                 reg_addr;
  logic [31:0]                 reg_wdata;
  logic [31:0]                 reg_rdata;
  logic [5:0]                  ctl_bucket_shift;
  logic [5:0]                  ctl_interleave;
  logic                        seq_cfg_valid;
  logic [3:0]                  seq_cfg_op;
  logic                        seq_cfg_all;
  logic [2:0]                  seq_cfg_slice;
  logic [7:0]                  seq_cfg_index;
  logic [3:0]                  seq_cfg_slot;
  logic                        seq_cfg_raw;
  logic [127:0]                seq_cfg_wdata;
  logic [S-1:0]                seq_cfg_done;
  logic [S-1:0]                seq_cfg_rdata_valid;
  logic [31:0]                 seq_cfg_rdata;
  logic [31:0]                 returned_rdata;
  logic                        bus_cfg_valid;
  logic [3:0]                  bus_cfg_op;
  logic                        bus_cfg_all;
  logic [2:0]                  bus_cfg_slice;
  logic [7:0]                  bus_cfg_index;
  logic [3:0]                  bus_cfg_slot;
  logic                        bus_cfg_raw;
  logic [127:0]                bus_cfg_wdata;

  rtu_cfg_bridge u_cfg_bridge (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_reset_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk        (clk),
    .rst_n      (bridge_reset_n),
    .reg_valid  (reg_valid),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  rtu_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (sequencer_reset_n),
    .reg_valid        (reg_valid),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .cfg_valid        (seq_cfg_valid),
    .cfg_op           (seq_cfg_op),
    .cfg_all          (seq_cfg_all),
    .cfg_slice        (seq_cfg_slice),
    .cfg_index        (seq_cfg_index),
    .cfg_slot         (seq_cfg_slot),
    .cfg_raw          (seq_cfg_raw),
    .cfg_wdata        (seq_cfg_wdata),
    .cfg_done         (seq_cfg_done),
    .cfg_rdata_valid  (seq_cfg_rdata_valid),
    .cfg_rdata        (seq_cfg_rdata),
    .stat_clearing    (slice_clearing),
    .stat_underflow   (slice_underflow)
  );

  // configuration bus station
  // Only the slice that a read command addresses returns data, so the returns are merged
  // before the station.
  always_comb begin
    returned_rdata = '0;
    for (int k = 0; k < S; k++) begin
      returned_rdata = returned_rdata | ({32{slice_cfg_rdata_valid[k]}} & slice_cfg_rdata[k]);
    end
  end

  rtu_bus_station #(
    .FWD_VALID_W (1),
    .FWD_DATA_W  (4 + 1 + 3 + 8 + 4 + 1 + 128),
    .REV_VALID_W (2 * S),
    .REV_DATA_W  (32)
  ) u_cfg_station (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .fwd_valid_in  (seq_cfg_valid),
    .fwd_data_in   ({seq_cfg_op, seq_cfg_all, seq_cfg_slice, seq_cfg_index, seq_cfg_slot, seq_cfg_raw, seq_cfg_wdata}),
    .fwd_valid_out (bus_cfg_valid),
    .fwd_data_out  ({bus_cfg_op, bus_cfg_all, bus_cfg_slice, bus_cfg_index, bus_cfg_slot, bus_cfg_raw, bus_cfg_wdata}),
    .rev_valid_in  ({slice_cfg_rdata_valid, slice_cfg_done}),
    .rev_data_in   (returned_rdata),
    .rev_valid_out ({seq_cfg_rdata_valid, seq_cfg_done}),
    .rev_data_out  (seq_cfg_rdata)
  );

  // SLICES
  rtu_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_reset_n[0]),
    .slice_id         (3'd0),
    .req_valid        (slice_req_valid[0]),
    .req_data         (slice_req_data[0]),
    .req_credit       (slice_req_credit[0]),
    .rej_valid        (slice_rej_valid[0]),
    .rej_data         (slice_rej_data[0]),
    .rej_credit       (slice_rej_credit[0]),
    .xreq_valid       (slice_xreq_valid[0]),
    .xreq_chan        (slice_xreq_chan[0]),
    .xreq_data        (slice_xreq_data[0]),
    .xcredit_valid    (slice_xcredit_valid[0]),
    .xcredit_chan     (slice_xcredit_chan[0]),
    .cpl0_valid       (slice_cpl0_valid[0]),
    .cpl0_data        (slice_cpl0_data[0]),
    .cpl1_valid       (slice_cpl1_valid[0]),
    .cpl1_data        (slice_cpl1_data[0]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[0]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[0]),
    .cfg_rdata        (slice_cfg_rdata[0]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[0]),
    .stat_underflow   (slice_underflow[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  rtu_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_reset_n[1]),
    .slice_id         (3'd1),
    .req_valid        (slice_req_valid[1]),
    .req_data         (slice_req_data[1]),
    .req_credit       (slice_req_credit[1]),
    .rej_valid        (slice_rej_valid[1]),
    .rej_data         (slice_rej_data[1]),
    .rej_credit       (slice_rej_credit[1]),
    .xreq_valid       (slice_xreq_valid[1]),
    .xreq_chan        (slice_xreq_chan[1]),
    .xreq_data        (slice_xreq_data[1]),
    .xcredit_valid    (slice_xcredit_valid[1]),
    .xcredit_chan     (slice_xcredit_chan[1]),
    .cpl0_valid       (slice_cpl0_valid[1]),
    .cpl0_data        (slice_cpl0_data[1]),
    .cpl1_valid       (slice_cpl1_valid[1]),
    .cpl1_data        (slice_cpl1_data[1]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[1]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[1]),
    .cfg_rdata        (slice_cfg_rdata[1]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[1]),
    .stat_underflow   (slice_underflow[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  rtu_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_reset_n[2]),
    .slice_id         (3'd2),
    .req_valid        (slice_req_valid[2]),
    .req_data         (slice_req_data[2]),
    .req_credit       (slice_req_credit[2]),
    .rej_valid        (slice_rej_valid[2]),
    .rej_data         (slice_rej_data[2]),
    .rej_credit       (slice_rej_credit[2]),
    .xreq_valid       (slice_xreq_valid[2]),
    .xreq_chan        (slice_xreq_chan[2]),
    .xreq_data        (slice_xreq_data[2]),
    .xcredit_valid    (slice_xcredit_valid[2]),
    .xcredit_chan     (slice_xcredit_chan[2]),
    .cpl0_valid       (slice_cpl0_valid[2]),
    .cpl0_data        (slice_cpl0_data[2]),
    .cpl1_valid       (slice_cpl1_valid[2]),
    .cpl1_data        (slice_cpl1_data[2]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[2]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[2]),
    .cfg_rdata        (slice_cfg_rdata[2]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[2]),
    .stat_underflow   (slice_underflow[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  rtu_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_reset_n[3]),
    .slice_id         (3'd3),
    .req_valid        (slice_req_valid[3]),
    .req_data         (slice_req_data[3]),
    .req_credit       (slice_req_credit[3]),
    .rej_valid        (slice_rej_valid[3]),
    .rej_data         (slice_rej_data[3]),
    .rej_credit       (slice_rej_credit[3]),
    .xreq_valid       (slice_xreq_valid[3]),
    .xreq_chan        (slice_xreq_chan[3]),
    .xreq_data        (slice_xreq_data[3]),
    .xcredit_valid    (slice_xcredit_valid[3]),
    .xcredit_chan     (slice_xcredit_chan[3]),
    .cpl0_valid       (slice_cpl0_valid[3]),
    .cpl0_data        (slice_cpl0_data[3]),
    .cpl1_valid       (slice_cpl1_valid[3]),
    .cpl1_data        (slice_cpl1_data[3]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[3]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[3]),
    .cfg_rdata        (slice_cfg_rdata[3]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[3]),
    .stat_underflow   (slice_underflow[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  rtu_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (slice_reset_n[4]),
    .slice_id         (3'd4),
    .req_valid        (slice_req_valid[4]),
    .req_data         (slice_req_data[4]),
    .req_credit       (slice_req_credit[4]),
    .rej_valid        (slice_rej_valid[4]),
    .rej_data         (slice_rej_data[4]),
    .rej_credit       (slice_rej_credit[4]),
    .xreq_valid       (slice_xreq_valid[4]),
    .xreq_chan        (slice_xreq_chan[4]),
    .xreq_data        (slice_xreq_data[4]),
    .xcredit_valid    (slice_xcredit_valid[4]),
    .xcredit_chan     (slice_xcredit_chan[4]),
    .cpl0_valid       (slice_cpl0_valid[4]),
    .cpl0_data        (slice_cpl0_data[4]),
    .cpl1_valid       (slice_cpl1_valid[4]),
    .cpl1_data        (slice_cpl1_data[4]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[4]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[4]),
    .cfg_rdata        (slice_cfg_rdata[4]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[4]),
    .stat_underflow   (slice_underflow[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  rtu_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (slice_reset_n[5]),
    .slice_id         (3'd5),
    .req_valid        (slice_req_valid[5]),
    .req_data         (slice_req_data[5]),
    .req_credit       (slice_req_credit[5]),
    .rej_valid        (slice_rej_valid[5]),
    .rej_data         (slice_rej_data[5]),
    .rej_credit       (slice_rej_credit[5]),
    .xreq_valid       (slice_xreq_valid[5]),
    .xreq_chan        (slice_xreq_chan[5]),
    .xreq_data        (slice_xreq_data[5]),
    .xcredit_valid    (slice_xcredit_valid[5]),
    .xcredit_chan     (slice_xcredit_chan[5]),
    .cpl0_valid       (slice_cpl0_valid[5]),
    .cpl0_data        (slice_cpl0_data[5]),
    .cpl1_valid       (slice_cpl1_valid[5]),
    .cpl1_data        (slice_cpl1_data[5]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[5]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[5]),
    .cfg_rdata        (slice_cfg_rdata[5]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[5]),
    .stat_underflow   (slice_underflow[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  rtu_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (slice_reset_n[6]),
    .slice_id         (3'd6),
    .req_valid        (slice_req_valid[6]),
    .req_data         (slice_req_data[6]),
    .req_credit       (slice_req_credit[6]),
    .rej_valid        (slice_rej_valid[6]),
    .rej_data         (slice_rej_data[6]),
    .rej_credit       (slice_rej_credit[6]),
    .xreq_valid       (slice_xreq_valid[6]),
    .xreq_chan        (slice_xreq_chan[6]),
    .xreq_data        (slice_xreq_data[6]),
    .xcredit_valid    (slice_xcredit_valid[6]),
    .xcredit_chan     (slice_xcredit_chan[6]),
    .cpl0_valid       (slice_cpl0_valid[6]),
    .cpl0_data        (slice_cpl0_data[6]),
    .cpl1_valid       (slice_cpl1_valid[6]),
    .cpl1_data        (slice_cpl1_data[6]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[6]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[6]),
    .cfg_rdata        (slice_cfg_rdata[6]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[6]),
    .stat_underflow   (slice_underflow[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  rtu_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (slice_reset_n[7]),
    .slice_id         (3'd7),
    .req_valid        (slice_req_valid[7]),
    .req_data         (slice_req_data[7]),
    .req_credit       (slice_req_credit[7]),
    .rej_valid        (slice_rej_valid[7]),
    .rej_data         (slice_rej_data[7]),
    .rej_credit       (slice_rej_credit[7]),
    .xreq_valid       (slice_xreq_valid[7]),
    .xreq_chan        (slice_xreq_chan[7]),
    .xreq_data        (slice_xreq_data[7]),
    .xcredit_valid    (slice_xcredit_valid[7]),
    .xcredit_chan     (slice_xcredit_chan[7]),
    .cpl0_valid       (slice_cpl0_valid[7]),
    .cpl0_data        (slice_cpl0_data[7]),
    .cpl1_valid       (slice_cpl1_valid[7]),
    .cpl1_data        (slice_cpl1_data[7]),
    .cfg_valid        (bus_cfg_valid),
    .cfg_op           (bus_cfg_op),
    .cfg_all          (bus_cfg_all),
    .cfg_slice        (bus_cfg_slice),
    .cfg_index        (bus_cfg_index),
    .cfg_slot         (bus_cfg_slot),
    .cfg_raw          (bus_cfg_raw),
    .cfg_wdata        (bus_cfg_wdata),
    .cfg_done         (slice_cfg_done[7]),
    .cfg_rdata_valid  (slice_cfg_rdata_valid[7]),
    .cfg_rdata        (slice_cfg_rdata[7]),
    .ctl_bucket_shift (ctl_bucket_shift),
    .ctl_interleave   (ctl_interleave),
    .stat_clearing    (slice_clearing[7]),
    .stat_underflow   (slice_underflow[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[35:32]),
    .scan_out         (scan_out[35:32])
  );

endmodule
