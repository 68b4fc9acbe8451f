{
  "top": "kinvara_lzc",
  "files": [
    "rtl/lane_history_ram.sv",
    "rtl/lane_hash_ram.sv",
    "rtl/lane_literal_ram.sv",
    "rtl/lane_fse_ram.sv",
    "rtl/lzc_clock_gate.sv",
    "rtl/lane_bank_port.sv",
    "rtl/lane_hash.sv",
    "rtl/lane_positions.sv",
    "rtl/lane_match.sv",
    "rtl/lane_select.sv",
    "rtl/lane_ingest.sv",
    "rtl/lane_entropy.sv",
    "rtl/lane_bitpack.sv",
    "rtl/lane_output.sv",
    "rtl/lzc_lane.sv",
    "rtl/lzc_axis_slice.sv",
    "rtl/lzc_bank_arbiter.sv",
    "rtl/lzc_dict_bank.sv",
    "rtl/lzc_distributor.sv",
    "rtl/lzc_index_bank.sv",
    "rtl/lzc_merger.sv",
    "rtl/lzc_order_fifo.sv",
    "rtl/lzc_return_path.sv",
    "rtl/lzc_xbar.sv",
    "rtl/kinvara_lzc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kinvara_lzc_tb",
    "files": [
      "tb/kinvara_lzc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=sizes",
      "+test=selfmatch",
      "+test=mix512",
      "+test=samebank +seed=3",
      "+test=backpressure +seed=4",
      "+test=unconfigured",
      "+test=badconfig",
      "+test=unknownkind",
      "+test=reset_idle",
      "+test=reset_traffic +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coder.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "lzc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/kinvara_lzc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
