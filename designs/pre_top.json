{
  "top": "pre_top",
  "files": [
    "rtl/pre_pkg.sv",
    "rtl/pre_slice_pkg.sv",
    "rtl/pre_clock_gate.sv",
    "rtl/pre_slice.sv",
    "rtl/pre_slice_bist.sv",
    "rtl/pre_slice_decide.sv",
    "rtl/pre_slice_dir_update.sv",
    "rtl/pre_slice_lookup.sv",
    "rtl/pre_slice_pending.sv",
    "rtl/pre_slice_regs.sv",
    "rtl/pre_slice_sequencer.sv",
    "rtl/pre_slice_target.sv",
    "rtl/pre_slice_victim.sv",
    "rtl/pre_sram_dir.sv",
    "rtl/pre_sram_node.sv",
    "rtl/pre_sync.sv",
    "rtl/pre_top.sv",
    "rtl/pre_top_distribute.sv",
    "rtl/pre_top_fill.sv",
    "rtl/pre_top_host_port.sv",
    "rtl/pre_top_link_buffer.sv",
    "rtl/pre_top_merge.sv",
    "rtl/pre_top_ring_core.sv",
    "rtl/pre_top_ring_node.sv",
    "rtl/pre_top_round_robin.sv",
    "rtl/pre_top_test.sv",
    "rtl/pre_top_victim_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pre_tb",
    "files": [
      "tb/pre_model_pkg.sv",
      "tb/pre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=table_full"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pre_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "pre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pre_top.tcl",
    "sdc": [
      "flow/constraints/pre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
