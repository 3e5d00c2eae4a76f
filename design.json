{
  "top": "meizhou_dsp",
  "files": [
    "rtl/mzd_pkg.sv",
    "rtl/crg_clock_gate.sv",
    "rtl/crg_test_mux.sv",
    "rtl/crg_sync2.sv",
    "rtl/crg_reset.sv",
    "rtl/mzd_fifo.sv",
    "rtl/mem_bank32.sv",
    "rtl/mem_bank64.sv",
    "rtl/seq_fetch.sv",
    "rtl/agu_unit.sv",
    "rtl/dp_bfly.sv",
    "rtl/dp_datapath.sv",
    "rtl/pmf_file.sv",
    "rtl/vit_bmu.sv",
    "rtl/vit_tbu.sv",
    "rtl/hif_host.sv",
    "rtl/hif_core.sv",
    "rtl/hif_port.sv",
    "rtl/sin_stream.sv",
    "rtl/sout_stream.sv",
    "rtl/meizhou_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meizhou_dsp_tb",
    "files": [
      "tb/meizhou_dsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=filters",
      "+test=addressing",
      "+test=loops",
      "+test=host_busy",
      "+test=stream_host",
      "+test=loop_rewrite",
      "+test=metric_bound +ring_overrun",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_min",
      "+test=reset_random +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mzdsp.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/meizhou_dsp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
