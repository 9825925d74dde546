{
  "top": "sbfd_top",
  "files": [
    "rtl/sbfd_pkg.sv",
    "rtl/sbfd_clock_gate.sv",
    "rtl/sbfd_sram_256x64.sv",
    "rtl/sbfd_fifo.sv",
    "rtl/sbfd_link_sender.sv",
    "rtl/sbfd_header_pipe.sv",
    "rtl/sbfd_classifier.sv",
    "rtl/sbfd_check_queue.sv",
    "rtl/sbfd_write_buffer.sv",
    "rtl/sbfd_matcher_arbiter.sv",
    "rtl/sbfd_matcher.sv",
    "rtl/sbfd_status_forward.sv",
    "rtl/sbfd_status_read.sv",
    "rtl/sbfd_status_array.sv",
    "rtl/sbfd_status.sv",
    "rtl/sbfd_sweep.sv",
    "rtl/sbfd_slice_regs.sv",
    "rtl/sbfd_slice.sv",
    "rtl/sbfd_sync.sv",
    "rtl/sbfd_reset_sync.sv",
    "rtl/sbfd_band_fifo.sv",
    "rtl/sbfd_link_receiver.sv",
    "rtl/sbfd_desc_merge.sv",
    "rtl/sbfd_report_merge.sv",
    "rtl/sbfd_axi_slave.sv",
    "rtl/sbfd_register_bridge.sv",
    "rtl/sbfd_tod_cross.sv",
    "rtl/sbfd_band.sv",
    "rtl/sbfd_link_stage.sv",
    "rtl/sbfd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    },
    {
      "port": "tod_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbfd_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "model/sbfd_model_pkg.sv",
      "tb/sbfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank_stream +seed=1",
      "+test=meet +seed=1",
      "+test=records +seed=1",
      "+test=reports +seed=1",
      "+test=multiplier +seed=1",
      "+test=resets +seed=1",
      "+test=registers +seed=1",
      "+test=oversubscribed +seed=1",
      "+test=rounds +seed=1",
      "+test=stage +seed=1",
      "+test=interval +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbfd_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "sbfd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbfd_top/config.mk",
    "sdc": [
      "constraints/sbfd_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
