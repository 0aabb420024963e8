{
  "top": "rendezvous_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/command_queue.v",
    "rtl/completion_merge.v",
    "rtl/completion_port.v",
    "rtl/config_registers.v",
    "rtl/context_store.v",
    "rtl/host_intake.v",
    "rtl/progress_counter.v",
    "rtl/reassignment.v",
    "rtl/record_queue.v",
    "rtl/regfile_128x64.v",
    "rtl/regfile_32x46.v",
    "rtl/regfile_64x64.v",
    "rtl/register_bridge.v",
    "rtl/register_port.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_256x128.v",
    "rtl/stripe_planner.v",
    "rtl/stripe_table.v",
    "rtl/synchronizer.v",
    "rtl/rendezvous_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rendezvous_engine_tb",
    "files": [
      "tb/rendezvous_tb_pkg.sv",
      "tb/rendezvous_pins.sv",
      "tb/rendezvous_test_pkg.sv",
      "tb/host_model.sv",
      "tb/rail_model.sv",
      "tb/register_monitor.sv",
      "tb/rendezvous_monitor.sv",
      "tb/rendezvous_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=progress",
      "+test=window",
      "+test=descriptors",
      "+test=registers",
      "+test=core_reset",
      "+test=port_reset",
      "+test=fences",
      "+test=walk",
      "+test=release",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rendezvous_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stripe_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}