{
  "top": "rsc_top",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc_sram_256x128.sv",
    "rtl/rsc_sram_256x32.sv",
    "rtl/rsc_clock_gate.sv",
    "rtl/rsc_fifo.sv",
    "rtl/rsc_fifo_enabled.sv",
    "rtl/rsc_aging_mark.sv",
    "rtl/rsc_aging_victim.sv",
    "rtl/rsc_scanner.sv",
    "rtl/rsc_lookup.sv",
    "rtl/rsc_inq.sv",
    "rtl/rsc_aligner.sv",
    "rtl/rsc_outq_desc.sv",
    "rtl/rsc_outq.sv",
    "rtl/rsc_slice_ctlq.sv",
    "rtl/rsc_slice_cfg.sv",
    "rtl/rsc_slice.sv",
    "rtl/rsc_sram_256x64.sv",
    "rtl/rsc_sync.sv",
    "rtl/rsc_ingress_crc.sv",
    "rtl/rsc_ingress.sv",
    "rtl/rsc_steer.sv",
    "rtl/rsc_merge_tx.sv",
    "rtl/rsc_merge_desc.sv",
    "rtl/rsc_merge.sv",
    "rtl/rsc_intmod_table.sv",
    "rtl/rsc_intmod_bank.sv",
    "rtl/rsc_intmod_events.sv",
    "rtl/rsc_intmod.sv",
    "rtl/rsc_config.sv",
    "rtl/rsc_timebase.sv",
    "rtl/rsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rsc_tb",
    "files": [
      "tb/rsc_tb_pkg.sv",
      "tb/rsc_tb_model.sv",
      "tb/rsc_tb_bench.sv",
      "tb/rsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single_flow +seed=2",
      "+test=long +seed=3",
      "+test=reset_clk +seed=4",
      "+test=reset_tb +seed=5",
      "+test=desc_stall +seed=6",
      "+test=scanner +seed=7",
      "+test=flags +seed=8",
      "+test=moderation +seed=9",
      "+test=idle_max +seed=10",
      "+test=flood +seed=11",
      "+test=config +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "rsc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsc_top/config.mk",
    "sdc": [
      "flow/constraints/rsc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "On the Implementation of Shifters, Multipliers, and Dividers in VLSI Floating Point Units"
    ]
  }
}
