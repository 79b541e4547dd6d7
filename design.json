{
  "top": "cullera_pb",
  "files": [
    "rtl/pb_pkg.sv",
    "rtl/pb_sync.sv",
    "rtl/pb_reset_sync.sv",
    "rtl/pb_clock_gate.sv",
    "rtl/pb_sram_data.sv",
    "rtl/pb_sram_link.sv",
    "rtl/pb_sram_template.sv",
    "rtl/pb_template.sv",
    "rtl/pb_status.sv",
    "rtl/pb_apb.sv",
    "rtl/pb_edit_engine.sv",
    "rtl/pb_ttl_csum.sv",
    "rtl/pb_align_shift.sv",
    "rtl/pb_template_merge.sv",
    "rtl/pb_rewrite_datapath.sv",
    "rtl/pb_rewrite.sv",
    "rtl/pb_lane.sv",
    "rtl/pb_write.sv",
    "rtl/pb_packet_queue.sv",
    "rtl/pb_alloc.sv",
    "rtl/pb_bank_sched.sv",
    "rtl/pb_link.sv",
    "rtl/pb_read.sv",
    "rtl/pb_hazard.sv",
    "rtl/cullera_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cullera_pb_tb",
    "files": [
      "tb/pb_tb_pkg.sv",
      "tb/cullera_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=drop",
      "+test=backpressure",
      "+test=full",
      "+test=chain",
      "+test=underflow",
      "+test=inject",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cullera_pb_func.sdc"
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
