{
  "top": "bru",
  "files": [
    "rtl/bru_pkg.sv",
    "rtl/bru_icg.sv",
    "rtl/bru_reset_sync.sv",
    "rtl/bru_rst.sv",
    "rtl/bru_pt.sv",
    "rtl/bru_sram_icg.sv",
    "rtl/bru_sram_256x64.sv",
    "rtl/bru_sram_256x128.sv",
    "rtl/bru_sram_128x64.sv",
    "rtl/bru_ahb.sv",
    "rtl/bru_sync.sv",
    "rtl/bru_cdc.sv",
    "rtl/bru_stream_slice.sv",
    "rtl/bru_mvin.sv",
    "rtl/bru_pxin.sv",
    "rtl/bru_cand.sv",
    "rtl/bru_lane.sv",
    "rtl/bru_ref.sv",
    "rtl/bru_cost.sv",
    "rtl/bru_res.sv",
    "rtl/bru_seq.sv",
    "rtl/bru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "bru_tb",
    "files": [
      "tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=b2b",
      "+test=stalls +seed=1",
      "+test=framing",
      "+test=abort",
      "+test=reset_c",
      "+test=reset_h",
      "+test=reset_both",
      "+test=regs",
      "+test=ratio",
      "+test=motion"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
