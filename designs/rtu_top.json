{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_sram_64x256.sv",
    "rtl/rtu_sram_256x64.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_reset_stage.sv",
    "rtl/rtu_slice_ingress.sv",
    "rtl/rtu_bucket_bank.sv",
    "rtl/rtu_desc_check.sv",
    "rtl/rtu_hit_select.sv",
    "rtl/rtu_range_bank.sv",
    "rtl/rtu_translate.sv",
    "rtl/rtu_epoch_count.sv",
    "rtl/rtu_slice_egress.sv",
    "rtl/rtu_slice_cfg.sv",
    "rtl/rtu_slice.sv",
    "rtl/rtu_bus_station.sv",
    "rtl/rtu_xbar.sv",
    "rtl/rtu_cpl_router.sv",
    "rtl/rtu_cfg_bridge.sv",
    "rtl/rtu_sequencer.sv",
    "rtl/rtu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_ref_model.sv",
      "tb/rtu_tb_traffic.sv",
      "tb/rtu_tb_host.sv",
      "tb/rtu_tb_channel.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_channels",
      "+test=hotspot",
      "+test=mixed",
      "+test=ecc",
      "+test=revoke",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=edges",
      "+test=count_of_one",
      "+test=slot_errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "rtu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_top.cfg.tcl",
    "sdc": [
      "constraints/rtu_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
