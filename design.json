{
  "top": "halley_dec",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/config_port.sv",
    "rtl/config_registers.sv",
    "rtl/correction_egress.sv",
    "rtl/erasure_unit.sv",
    "rtl/filter_lane.sv",
    "rtl/history_control.sv",
    "rtl/match_edge_table.sv",
    "rtl/match_edges.sv",
    "rtl/match_engine.sv",
    "rtl/match_sequencer.sv",
    "rtl/match_loader.sv",
    "rtl/match_members.sv",
    "rtl/match_qubit_table.sv",
    "rtl/match_queue.sv",
    "rtl/readout_ingress.sv",
    "rtl/update_scheduler.sv",
    "rtl/halley_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halley_dec_tb",
    "files": [
      "tb/halley_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=framing_last",
      "+test=framing_tag",
      "+test=backpressure",
      "+test=step_limit",
      "+test=power_up",
      "+test=config",
      "+test=latency",
      "+test=directed",
      "+test=erasure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/halley_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/floorplan.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}