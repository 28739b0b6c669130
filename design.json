{
  "top": "yapok_fht",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_dp_256x32.sv",
    "rtl/sine_rom.sv",
    "rtl/nco_mixer.sv",
    "rtl/decimator.sv",
    "rtl/edge_detector_mixer.sv",
    "rtl/dwell_tracker.sv",
    "rtl/gain_tracker.sv",
    "rtl/channel.sv",
    "rtl/fe_input.sv",
    "rtl/hop_table.sv",
    "rtl/hop_scheduler.sv",
    "rtl/context_parser.sv",
    "rtl/pretrigger.sv",
    "rtl/packet_framer.sv",
    "rtl/reg_port.sv",
    "rtl/revision_code.sv",
    "rtl/reg_file.sv",
    "rtl/yapok_fht.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142857,
      "target_ns": 7.142857
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yapok_fht_tb",
    "files": [
      "tb/yapok_fht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hop_lanes",
      "+test=epoch_edges",
      "+test=channel_enable",
      "+test=context_errors",
      "+test=short_dwells",
      "+test=gain_step",
      "+test=overrun",
      "+test=detector_offsets",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
