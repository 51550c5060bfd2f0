{
  "top": "lrb_channel",
  "files": [
    "rtl/lrb_pkg.sv",
    "rtl/lrb_clock_gate.sv",
    "rtl/lrb_ram_64x256.sv",
    "rtl/lrb_ram_64x28.sv",
    "rtl/lrb_rf_64x64.sv",
    "rtl/lrb_secded_enc.sv",
    "rtl/lrb_secded_syndrome.sv",
    "rtl/lrb_secded_correct.sv",
    "rtl/lrb_wr_window.sv",
    "rtl/lrb_wr_path.sv",
    "rtl/lrb_rd_slots.sv",
    "rtl/lrb_rd_decode.sv",
    "rtl/lrb_rd_retry.sv",
    "rtl/lrb_rd_completion.sv",
    "rtl/lrb_rd_path.sv",
    "rtl/lrb_event_port.sv",
    "rtl/lrb_pc.sv",
    "rtl/lrb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrb_tb",
    "files": [
      "rtl/lrb_sync.sv",
      "rtl/lrb_ram_256x64.sv",
      "rtl/lrb_rf_128x64.sv",
      "rtl/lrb_counter.sv",
      "rtl/lrb_round_robin.sv",
      "rtl/lrb_event_fifo.sv",
      "rtl/lrb_retry_seq.sv",
      "rtl/lrb_error_log.sv",
      "rtl/lrb_cfg_regs.sv",
      "rtl/lrb_ring_bridge.sv",
      "rtl/lrb_ring_node.sv",
      "rtl/lrb_top.sv",
      "tb/lrb_tb_pkg.sv",
      "tb/lrb_reference_model.sv",
      "tb/lrb_controller_model.sv",
      "tb/lrb_phy_model.sv",
      "tb/lrb_ring_node_model.sv",
      "tb/lrb_ring_master.sv",
      "tb/lrb_ring_monitor.sv",
      "tb/lrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ack_nak",
      "+test=error_burst",
      "+test=backpressure",
      "+test=reset_core +seed=11",
      "+test=reset_ring +seed=12",
      "+test=reset_both +seed=13",
      "+test=registers",
      "+test=model",
      "+test=random +seed=14",
      "+test=write_timeout_one,reset_sweep_ring +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lrb_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrb_channel/config.mk",
    "sdc": [
      "constraints/lrb_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_tbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
