{
  "top": "rop_slice",
  "files": [
    "rtl/lib/rop_clock_gate.sv",
    "rtl/lib/rop_sync.sv",
    "rtl/slice/rop_bank.sv",
    "rtl/slice/slice_in.sv",
    "rtl/slice/tag_array.sv",
    "rtl/slice/bank_arb.sv",
    "rtl/slice/bank_merge.sv",
    "rtl/slice/plane_check.sv",
    "rtl/slice/hold_slots.sv",
    "rtl/slice/encoder.sv",
    "rtl/slice/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dione_rop_tb",
    "files": [
      "rtl/top/ahb_cfg.sv",
      "rtl/top/cfg_cdc.sv",
      "rtl/top/frag_in.sv",
      "rtl/top/distributor.sv",
      "rtl/top/tile_seq.sv",
      "rtl/top/mode_table.sv",
      "rtl/top/drain_fifo.sv",
      "rtl/top/word_aligner.sv",
      "rtl/top/write_packer.sv",
      "rtl/top/axi_wr_master.sv",
      "rtl/top/dione_rop.sv",
      "tb/model/rop_ref_pkg.sv",
      "tb/rop_tb_if.sv",
      "tb/rop_tb_pkg.sv",
      "tb/frag_driver.sv",
      "tb/binner_model.sv",
      "tb/axi_slave_model.sv",
      "tb/dione_rop_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_slice",
      "+test=directed",
      "+test=axi_stress",
      "+test=registers",
      "+test=reset_gpu",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/rop_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
