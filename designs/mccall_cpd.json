{
  "top": "mccall_cpd",
  "files": [
    "rtl/common/cpd_clock_buffer.sv",
    "rtl/common/cpd_clock_gate.sv",
    "rtl/common/cpd_clock_mux.sv",
    "rtl/common/cpd_reset_sync.sv",
    "rtl/common/cpd_sync.sv",
    "rtl/lane/lane_clocks.sv",
    "rtl/lane/west_rx.sv",
    "rtl/lane/serializer.sv",
    "rtl/lane/pilot_strip.sv",
    "rtl/lane/ifft_rotator.sv",
    "rtl/lane/ifft_stage.sv",
    "rtl/lane/ifft.sv",
    "rtl/lane/tap_power.sv",
    "rtl/lane/sorter3.sv",
    "rtl/lane/median9.sv",
    "rtl/lane/tap_threshold.sv",
    "rtl/lane/cancel_buffer.sv",
    "rtl/lane/canceller.sv",
    "rtl/lane/accumulator.sv",
    "rtl/lane/lane_tx.sv",
    "rtl/lane/lane_cfg.sv",
    "rtl/lane/cpd_lane.sv",
    "rtl/top/top_clocks.sv",
    "rtl/top/sync_fanout.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/cpd_sram.sv",
    "rtl/top/sram_bank.sv",
    "rtl/top/chain_stage.sv",
    "rtl/top/east_buffer.sv",
    "rtl/top/stream_out.sv",
    "rtl/top/mccall_cpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mccall_cpd_tb",
    "files": [
      "tb/mccall_cpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=config +commit_after_start +random_tready",
      "+test=malformed +random_tready",
      "+test=missing_start +random_tready",
      "+test=frame_sync +random_tready",
      "+test=core_reset",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +pclk_offset_ns=1.7",
      "+test=realign_first,realign_last",
      "+test=realign_latency,abort_restart",
      "+test=reset_read"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpd_model.py",
  "macros": [
    "fakeram_256x128",
    "cpd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mccall_cpd/config.tcl",
    "sdc": [
      "constraints/mccall_cpd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
