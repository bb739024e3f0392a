{
  "top": "s2tlb",
  "files": [
    "rtl/s2tlb_secded_enc.v",
    "rtl/s2tlb_secded_dec.v",
    "rtl/s2tlb_sram.v",
    "rtl/s2tlb_clock_gate.v",
    "rtl/s2tlb_sync.v",
    "rtl/s2tlb_reset_sync.v",
    "rtl/s2tlb_bridge_core.v",
    "rtl/s2tlb_bridge_ring.v",
    "rtl/s2tlb_core_regs.v",
    "rtl/s2tlb_fill.v",
    "rtl/s2tlb_front.v",
    "rtl/s2tlb_regs.v",
    "rtl/s2tlb_ring_node.v",
    "rtl/s2tlb_select.v",
    "rtl/s2tlb_set_hash.v",
    "rtl/s2tlb_slot_arbiter.v",
    "rtl/s2tlb_sweep.v",
    "rtl/s2tlb_trackers.v",
    "rtl/s2tlb_valid_array.v",
    "rtl/s2tlb_verdict_queue.v",
    "rtl/s2tlb_way.v",
    "rtl/s2tlb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "s2tlb_tb",
    "files": [
      "model/s2tlb_ref.sv",
      "tb/s2tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=faults",
      "+test=invalidate",
      "+test=ecc",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=review",
      "+test=random",
      "+test=traces"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/s2tlb_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
