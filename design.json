{
  "top": "braeburn_pi",
  "files": [
    "rtl/pi_crc_pkg.sv",
    "rtl/pi_acc_pkg.sv",
    "rtl/pi_clock_gate.sv",
    "rtl/pi_sync.sv",
    "rtl/pi_reset_sync.sv",
    "rtl/pi_ready_reg.sv",
    "rtl/pi_sram_256x64.sv",
    "rtl/pi_sram_256x32.sv",
    "rtl/pi_sram_256x34.sv",
    "rtl/pi_regfile_64x64.sv",
    "rtl/pi_ingress_host.sv",
    "rtl/pi_ingress_core.sv",
    "rtl/pi_ingress.sv",
    "rtl/pi_tag_state.sv",
    "rtl/pi_tag_map.sv",
    "rtl/pi_crc_granule_matrix.sv",
    "rtl/pi_crc_granule.sv",
    "rtl/pi_crc_step_matrix.sv",
    "rtl/pi_crc_shift_stage.sv",
    "rtl/pi_crc_lanes.sv",
    "rtl/pi_acc_bank.sv",
    "rtl/pi_acc_check.sv",
    "rtl/pi_acc_queue.sv",
    "rtl/pi_acc_scheduler.sv",
    "rtl/pi_acc_unpack.sv",
    "rtl/pi_acc_verdict.sv",
    "rtl/pi_accumulator.sv",
    "rtl/pi_trk_ahead.sv",
    "rtl/pi_trk_command_port.sv",
    "rtl/pi_trk_context.sv",
    "rtl/pi_trk_counters.sv",
    "rtl/pi_trk_decoder.sv",
    "rtl/pi_trk_pick.sv",
    "rtl/pi_trk_predecode.sv",
    "rtl/pi_trk_ring.sv",
    "rtl/pi_trk_slot.sv",
    "rtl/pi_trk_status.sv",
    "rtl/pi_trk_walk.sv",
    "rtl/pi_tracker.sv",
    "rtl/pi_verdict_monitor.sv",
    "rtl/braeburn_pi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "braeburn_pi_tb",
    "files": [
      "tb/pi_ref_model.sv",
      "tb/pi_traffic.sv",
      "tb/braeburn_pi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pi_order",
      "+test=sector_counts",
      "+test=dword_offset",
      "+test=tag_checks",
      "+test=transfer_error",
      "+test=reallocation",
      "+test=configuration",
      "+test=core_reset",
      "+test=host_reset",
      "+test=random +seed=1 +seeds=2",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pi_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/braeburn_pi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
