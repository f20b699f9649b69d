{
  "top": "tsf_top",
  "files": [
    "rtl/tsf_pkg.sv",
    "rtl/tsf_sync.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_sram_64x256.sv",
    "rtl/tsf_rf_128x64.sv",
    "rtl/tsf_ring_node.sv",
    "rtl/tsf_bit_window.sv",
    "rtl/tsf_prefetch.sv",
    "rtl/tsf_ts_decoder.sv",
    "rtl/tsf_value_decoder.sv",
    "rtl/tsf_filter.sv",
    "rtl/tsf_lane.sv",
    "rtl/tsf_compactor.sv",
    "rtl/tsf_row_fifo.sv",
    "rtl/tsf_slice.sv",
    "rtl/tsf_sram_256x64.sv",
    "rtl/tsf_query_table.sv",
    "rtl/tsf_desc_queue.sv",
    "rtl/tsf_dispatcher.sv",
    "rtl/tsf_merger.sv",
    "rtl/tsf_spine.sv",
    "rtl/tsf_clock_control.sv",
    "rtl/tsf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsf_tb",
    "files": [
      "tb/tsf_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=codes",
      "+test=malformed",
      "+test=pass_all",
      "+test=backpressure",
      "+test=query",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_both",
      "+test=reset_ring",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsf_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "tsf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/tsf_top.tcl", "sdc": ["flow/constraints/tsf_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
