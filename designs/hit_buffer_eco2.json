{
  "top": "hit_buffer",
  "files": [
    "build/eco2/src/rtl/hb_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/bank.sv",
    "build/eco2/src/rtl/ring_node.sv",
    "build/eco2/src/rtl/region_fifo.sv",
    "build/eco2/src/rtl/hit_arbiter.sv",
    "build/eco2/src/rtl/ring_writer.sv",
    "build/eco2/src/rtl/overflow_flags.sv",
    "build/eco2/src/rtl/matcher.sv",
    "build/eco2/src/rtl/match_queue.sv",
    "build/eco2/src/rtl/trigger_fifo.sv",
    "build/eco2/src/rtl/quadrant.sv",
    "build/eco2/src/rtl/bank_crossbar.sv",
    "build/eco2/src/rtl/bank_allocator.sv",
    "build/eco2/src/rtl/bcid_counter.sv",
    "build/eco2/src/rtl/trigger_queue.sv",
    "build/eco2/src/rtl/event_builder.sv",
    "build/eco2/src/rtl/ring_master.sv",
    "build/eco2/src/rtl/hit_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "hit_buffer_tb",
    "files": [
      "build/eco2/src/tb/hb_reference.sv",
      "build/eco2/src/tb/hit_buffer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lending +seed=2",
      "+test=names +seed=3",
      "+test=matcher +seed=4",
      "+test=overflow +seed=5",
      "+test=ring +seed=6",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=bcid +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=flags +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/hb_reference.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "quadrant"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/hit_buffer/config.mk",
    "sdc": [
      "constraints/hit_buffer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_hits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
