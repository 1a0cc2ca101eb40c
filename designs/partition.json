{
  "top": "partition",
  "files": [
    "rtl/resolver_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_sram.sv",
    "rtl/partition_fifo.sv",
    "rtl/partition_setup.sv",
    "rtl/partition_locate.sv",
    "rtl/partition_lane.sv",
    "rtl/partition_bank.sv",
    "rtl/partition_control.sv",
    "rtl/partition_output.sv",
    "rtl/partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "resolver_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/resolver_delay.sv",
      "rtl/resolver_axis_span.sv",
      "rtl/resolver_input.sv",
      "rtl/resolver_issue.sv",
      "rtl/resolver_spine.sv",
      "rtl/resolver_drain.sv",
      "rtl/resolver_output_buffer.sv",
      "rtl/resolver_control.sv",
      "rtl/resolver_apb.sv",
      "rtl/resolver_passthrough.sv",
      "rtl/resolver.sv",
      "tb/resolver_model.sv",
      "tb/resolver_stimulus.sv",
      "tb/resolver_tb.sv"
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
      "+test=config +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=workload +seed=9",
      "+test=idle_update +seed=10"
    ],
    "instance": "dut.u_partition0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/resolver_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/partition_func.sdc",
      "constraints/partition_drivers.sdc"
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
