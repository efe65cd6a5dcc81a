{
  "top": "rre_top",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_brent_kung_adder.sv",
    "rtl/rre_han_carlson_adder.sv",
    "rtl/rre_converter.sv",
    "rtl/rre_adder_tree.sv",
    "rtl/rre_accumulator.sv",
    "rtl/rre_magnitude.sv",
    "rtl/rre_leading_one.sv",
    "rtl/rre_normalize.sv",
    "rtl/rre_round.sv",
    "rtl/rre_link_queue.sv",
    "rtl/rre_control.sv",
    "rtl/rre_tile.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_ahb_slave.sv",
    "rtl/rre_bridge_compute.sv",
    "rtl/rre_ahb_bridge.sv",
    "rtl/rre_reset.sv",
    "rtl/rre_ingress_link.sv",
    "rtl/rre_scheduler.sv",
    "rtl/rre_completion.sv",
    "rtl/rre_egress.sv",
    "rtl/rre_registers.sv",
    "rtl/rre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/rre_tb_ahb.sv",
      "tb/rre_tb_receiver.sv",
      "tb/rre_tb_refill.sv",
      "tb/rre_tb_router.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=special",
      "+test=slots +then=out_of_step,skipped_cycles,pause,starvation,age_order +seed=2",
      "+test=registers",
      "+test=protocol",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=bridge_reset",
      "+test=both_resets +seed=3",
      "+test=queue_wrap",
      "+test=abort_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rre_model.py",
  "macros": [
    "rre_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rre_top.func.sdc"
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
