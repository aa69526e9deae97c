{
  "top": "scout_unit",
  "files": [
    "rtl/scout_index_code_pkg.sv",
    "rtl/scout_allocator.sv",
    "rtl/scout_buffer.sv",
    "rtl/scout_buffer_ram.sv",
    "rtl/scout_classify.sv",
    "rtl/scout_clock_gate.sv",
    "rtl/scout_compact.sv",
    "rtl/scout_crc32.sv",
    "rtl/scout_crossing_timer.sv",
    "rtl/scout_event_counter.sv",
    "rtl/scout_framer.sv",
    "rtl/scout_index_ram.sv",
    "rtl/scout_index_reader.sv",
    "rtl/scout_index_writer.sv",
    "rtl/scout_link_reader.sv",
    "rtl/scout_pack.sv",
    "rtl/scout_reset_sync.sv",
    "rtl/scout_ring_core.sv",
    "rtl/scout_ring_host.sv",
    "rtl/scout_ring_master.sv",
    "rtl/scout_ring_return.sv",
    "rtl/scout_slice.sv",
    "rtl/scout_slice_back.sv",
    "rtl/scout_slice_front.sv",
    "rtl/scout_slice_input.sv",
    "rtl/scout_slice_node.sv",
    "rtl/scout_sync.sv",
    "rtl/scout_top_node.sv",
    "rtl/scout_trigger_input.sv",
    "rtl/scout_unit.sv",
    "rtl/scout_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scout_unit_tb",
    "files": [
      "model/scout_model_pkg.sv",
      "tb/scout_tb_pkg.sv",
      "tb/scout_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained_workload +seed=1",
      "+test=bursts +seed=2",
      "+test=link_credits +seed=3",
      "+test=index_credits +seed=4",
      "+test=index_saturation +seed=5",
      "+test=index_resume +seed=12",
      "+test=malformed +seed=6",
      "+test=registers +seed=7",
      "+test=reset_traffic +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random_traffic +seed=10",
      "+test=random_traffic +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scout_model_pkg.sv",
  "macros": [
    "scout_slice",
    "fakeregfile_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/scout_unit.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_slots_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
