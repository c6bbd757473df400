{
  "top": "tmu_slice",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_decode_lane.sv",
    "rtl/tmu_eac_palette.sv",
    "rtl/tmu_etc2_base_select.sv",
    "rtl/tmu_etc2_block_decode.sv",
    "rtl/tmu_etc2_texel.sv",
    "rtl/tmu_filter.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_skid.sv",
    "rtl/tmu_slice.sv",
    "rtl/tmu_slice_blk_input.sv",
    "rtl/tmu_sram_pair_256x64.sv",
    "rtl/tmu_sram_64x28.sv",
    "rtl/tmu_texel_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "tex_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tmu_tb",
    "files": [
      "rtl/tmu_remap_pkg.sv",
      "rtl/tmu_apb_decode.sv",
      "rtl/tmu_apb_regs.sv",
      "rtl/tmu_apb_slave.sv",
      "rtl/tmu_axi_master.sv",
      "rtl/tmu_cbank.sv",
      "rtl/tmu_ccache.sv",
      "rtl/tmu_desc_table.sv",
      "rtl/tmu_fab_phase.sv",
      "rtl/tmu_fifo.sv",
      "rtl/tmu_fill.sv",
      "rtl/tmu_inval_ctrl.sv",
      "rtl/tmu_lane_queue.sv",
      "rtl/tmu_remap.sv",
      "rtl/tmu_remap_texel.sv",
      "rtl/tmu_req_stage.sv",
      "rtl/tmu_reset_mux.sv",
      "rtl/tmu_rsp_join.sv",
      "rtl/tmu_sram_256x32.sv",
      "rtl/tmu_sync.sv",
      "rtl/tmu_top.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/ref/tmu_ref_pkg.sv",
      "tb/tmu_tb_pkg.sv",
      "tb/tmu_axi_memory.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=corner",
      "+test=misses +seed=3",
      "+test=seams +seed=5",
      "+test=invalidate +seed=7",
      "+test=drain +seed=17",
      "+test=errors +seed=11",
      "+test=resets +seed=13",
      "+test=stalls +seed=19",
      "+test=shared_faces +seed=23"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref/tmu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu_slice/config.mk",
    "sdc": [
      "constraints/tmu_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
