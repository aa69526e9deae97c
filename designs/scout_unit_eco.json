{
  "top": "scout_unit",
  "files": [
    "build/eco/src/rtl/scout_index_code_pkg.sv",
    "build/eco/src/rtl/scout_allocator.sv",
    "build/eco/src/rtl/scout_buffer.sv",
    "build/eco/src/rtl/scout_buffer_ram.sv",
    "build/eco/src/rtl/scout_classify.sv",
    "build/eco/src/rtl/scout_clock_gate.sv",
    "build/eco/src/rtl/scout_compact.sv",
    "build/eco/src/rtl/scout_crc32.sv",
    "build/eco/src/rtl/scout_crossing_timer.sv",
    "build/eco/src/rtl/scout_event_counter.sv",
    "build/eco/src/rtl/scout_framer.sv",
    "build/eco/src/rtl/scout_index_ram.sv",
    "build/eco/src/rtl/scout_index_reader.sv",
    "build/eco/src/rtl/scout_index_writer.sv",
    "build/eco/src/rtl/scout_link_reader.sv",
    "build/eco/src/rtl/scout_pack.sv",
    "build/eco/src/rtl/scout_reset_sync.sv",
    "build/eco/src/rtl/scout_ring_core.sv",
    "build/eco/src/rtl/scout_ring_host.sv",
    "build/eco/src/rtl/scout_ring_master.sv",
    "build/eco/src/rtl/scout_ring_return.sv",
    "build/eco/src/rtl/scout_slice.sv",
    "build/eco/src/rtl/scout_slice_back.sv",
    "build/eco/src/rtl/scout_slice_front.sv",
    "build/eco/src/rtl/scout_slice_input.sv",
    "build/eco/src/rtl/scout_slice_node.sv",
    "build/eco/src/rtl/scout_sync.sv",
    "build/eco/src/rtl/scout_top_node.sv",
    "build/eco/src/rtl/scout_trigger_input.sv",
    "build/eco/src/rtl/scout_unit.sv",
    "build/eco/src/rtl/scout_writer.sv"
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
      "build/eco/src/model/scout_model_pkg.sv",
      "build/eco/src/tb/scout_tb_pkg.sv",
      "build/eco/src/tb/scout_unit_tb.sv"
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
      "+test=malformed +seed=6",
      "+test=registers +seed=7",
      "+test=reset_traffic +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random_traffic +seed=10",
      "+test=random_traffic +seed=11",
      "+test=pt_zero +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/scout_model_pkg.sv",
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
