{
  "top": "resolver",
  "files": [
    "build/eco/src/rtl/resolver_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/bank_sram.sv",
    "build/eco/src/rtl/partition_fifo.sv",
    "build/eco/src/rtl/partition_setup.sv",
    "build/eco/src/rtl/partition_locate.sv",
    "build/eco/src/rtl/partition_lane.sv",
    "build/eco/src/rtl/partition_bank.sv",
    "build/eco/src/rtl/partition_control.sv",
    "build/eco/src/rtl/partition_output.sv",
    "build/eco/src/rtl/partition.sv",
    "build/eco/src/rtl/resolver_delay.sv",
    "build/eco/src/rtl/resolver_axis_span.sv",
    "build/eco/src/rtl/resolver_input.sv",
    "build/eco/src/rtl/resolver_issue.sv",
    "build/eco/src/rtl/resolver_spine.sv",
    "build/eco/src/rtl/resolver_drain.sv",
    "build/eco/src/rtl/resolver_output_buffer.sv",
    "build/eco/src/rtl/resolver_control.sv",
    "build/eco/src/rtl/resolver_apb.sv",
    "build/eco/src/rtl/resolver_passthrough.sv",
    "build/eco/src/rtl/resolver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "resolver_tb",
    "files": [
      "build/grade/src/tb/resolver_model.sv",
      "build/grade/src/tb/resolver_stimulus.sv",
      "build/grade/src/tb/resolver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hazards +seed=3",
      "+test=contract +seed=4",
      "+test=drain +seed=5",
      "+test=config +seed=6 +next_test=held_commit +next_seed=13",
      "+test=reset_core +seed=7 +next_test=status_reset +next_seed=14",
      "+test=reset_apb +seed=8",
      "+test=workload +seed=9",
      "+test=idle_update +seed=10",
      "+test=equal_depths +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/grade/src/tb/resolver_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/resolver_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
