{
  "top": "cowra_llr",
  "files": [
    "rtl/common/crc32_pkg.sv",
    "rtl/common/prbs31_pkg.sv",
    "rtl/common/prbs31_word.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/clock_mux.sv",
    "rtl/wrappers/sync_2ff.sv",
    "rtl/wrappers/reset_sync.sv",
    "rtl/wrappers/sram_256x128.sv",
    "rtl/wrappers/sram_256x34.sv",
    "rtl/wrappers/regfile_2clk_128x64.sv",
    "rtl/rx_decoder/rx_fcs_check.sv",
    "rtl/rx_decoder/rx_sequence.sv",
    "rtl/rx_decoder/rx_decoder.sv",
    "rtl/stats_counters/stats_counters.sv",
    "rtl/tod_capture/tod_capture.sv",
    "rtl/frame_generator/template_store.sv",
    "rtl/frame_generator/frame_generator.sv",
    "rtl/replay_ring/ring_write_packer.sv",
    "rtl/replay_ring/replay_window.sv",
    "rtl/replay_ring/replay_ring.sv",
    "rtl/retry_controller/descriptor_bank.sv",
    "rtl/retry_controller/replay_context.sv",
    "rtl/retry_controller/retry_controller.sv",
    "rtl/tx_arbiter/control_formatter.sv",
    "rtl/tx_arbiter/tx_arbiter.sv",
    "rtl/script_engine/script_engine.sv",
    "rtl/ring_node/ring_node.sv",
    "rtl/reg_bridge/reg_bridge.sv",
    "rtl/cowra_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ts_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cowra_llr_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_master.sv",
      "tb/link_partner.sv",
      "tb/scoreboard.sv",
      "tb/cowra_llr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nak_stress",
      "+test=ring_full",
      "+test=cut",
      "+test=ack_turnaround",
      "+test=credits",
      "+test=faults",
      "+test=templates",
      "+test=resets +seed=3",
      "+test=reset_sweep +seed=2",
      "+test=scan_clock",
      "+test=stop_and_free"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cowra_llr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cowra_llr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
