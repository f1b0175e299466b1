{
  "top": "dione_rop",
  "files": [
    "build/eco3/before/rtl/lib/rop_clock_gate.sv",
    "build/eco3/before/rtl/lib/rop_sync.sv",
    "build/eco3/before/rtl/slice/rop_bank.sv",
    "build/eco3/before/rtl/slice/slice_in.sv",
    "build/eco3/before/rtl/slice/tag_array.sv",
    "build/eco3/before/rtl/slice/bank_arb.sv",
    "build/eco3/before/rtl/slice/bank_merge.sv",
    "build/eco3/before/rtl/slice/plane_check.sv",
    "build/eco3/before/rtl/slice/hold_slots.sv",
    "build/eco3/before/rtl/slice/encoder.sv",
    "build/eco3/before/rtl/slice/rop_slice.sv",
    "build/eco3/before/rtl/top/ahb_cfg.sv",
    "build/eco3/before/rtl/top/cfg_cdc.sv",
    "build/eco3/before/rtl/top/frag_in.sv",
    "build/eco3/before/rtl/top/distributor.sv",
    "build/eco3/before/rtl/top/tile_seq.sv",
    "build/eco3/before/rtl/top/mode_table.sv",
    "build/eco3/before/rtl/top/drain_fifo.sv",
    "build/eco3/before/rtl/top/word_aligner.sv",
    "build/eco3/before/rtl/top/write_packer.sv",
    "build/eco3/before/rtl/top/axi_wr_master.sv",
    "build/eco3/before/rtl/top/dione_rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dione_rop_tb",
    "files": [
      "build/eco3/before/tb/model/rop_ref_pkg.sv",
      "build/eco3/before/tb/rop_tb_if.sv",
      "build/eco3/before/tb/rop_tb_pkg.sv",
      "build/eco3/before/tb/frag_driver.sv",
      "build/eco3/before/tb/binner_model.sv",
      "build/eco3/before/tb/axi_slave_model.sv",
      "build/eco3/before/tb/dione_rop_tb.sv"
    ],
    "inc": [
      "build/eco3/before/tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=reset_fab_held",
      "+test=reset_both_sweep",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=handshake_errata"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/before/tb/model/rop_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "rop_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
