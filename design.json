{
  "top": "rpk_top",
  "files": [
    "rtl/rpk_pkg.sv",
    "rtl/rpk_sync.sv",
    "rtl/rpk_clkgate.sv",
    "rtl/rpk_clkmux.sv",
    "rtl/rpk_clktest.sv",
    "rtl/rpk_ram64x64.sv",
    "rtl/chan_axi_in.sv",
    "rtl/chan_line_asm.sv",
    "rtl/chan_encoder.sv",
    "rtl/chan_mem_wr.sv",
    "rtl/chan_sts_fifo.sv",
    "rtl/chan_cpl_fifo.sv",
    "rtl/rpk_chan.sv",
    "rtl/top_clkrst.sv",
    "rtl/top_order.sv",
    "rtl/top_status.sv",
    "rtl/top_release.sv",
    "rtl/top_read.sv",
    "rtl/top_align.sv",
    "rtl/top_flit.sv",
    "rtl/top_cpl.sv",
    "rtl/top_apb.sv",
    "rtl/rpk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_r",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "mclk_f",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mclk_r",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpk_tb",
    "files": [
      "tb/tb_clkmux.sv",
      "tb/rpk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lines_bc1.hex",
      "tests/cases/lines_bc2.hex",
      "tests/cases/lines_bc3.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_r",
      "+test=mixed",
      "+test=errors",
      "+test=lrst",
      "+test=mrst",
      "+test=resets",
      "+test=rate",
      "+test=credits",
      "+test=apb",
      "+test=scan",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpk_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "rpk_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpk_top/config.mk",
    "sdc": [
      "sdc/rpk_top/func_f.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
