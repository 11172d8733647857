{
  "top": "codec_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/slice/codec_slice.sv",
    "rtl/slice/enc_fit.sv",
    "rtl/slice/enc_head.sv",
    "rtl/slice/enc_one_plane.sv",
    "rtl/slice/enc_planes.sv",
    "rtl/slice/slice_bist.sv",
    "rtl/slice/slice_counters.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/slice_mem_port.sv",
    "rtl/slice/slice_mode_cache.sv",
    "rtl/slice/slice_req_if.sv",
    "rtl/slice/slice_rsp_queue.sv",
    "rtl/slice/slice_tag_array.sv",
    "rtl/slice/slice_tile_store.sv",
    "rtl/slice/slice_writeback.sv",
    "rtl/slice/tile_decoder.sv",
    "rtl/slice/tile_encoder.sv",
    "rtl/slice/tile_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "depth_codec_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/reset_sync_release.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_bypass.sv",
      "rtl/common/metal_revision.sv",
      "tb/cells/INVx1_ASAP7_75t_R.sv",
      "tb/cells/AO22x1_ASAP7_75t_R.sv",
      "tb/cells/TIEHIx1_ASAP7_75t_R.sv",
      "tb/cells/TIELOx1_ASAP7_75t_R.sv",
      "rtl/top/axil_regs.sv",
      "rtl/top/bist_sync.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/command_seq.sv",
      "rtl/top/depth_codec.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/strip_pipe.sv",
      "rtl/top/xbar.sv",
      "rtl/top/xbar_arbiter.sv",
      "rtl/top/xbar_port_in.sv",
      "rtl/top/xbar_return_ctrl.sv",
      "rtl/top/xbar_return_local.sv",
      "rtl/top/xbar_return_port.sv",
      "tb/depth_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/dt_requester.sv",
      "tb/jtag_driver.sv",
      "tb/mem_fabric_port.sv",
      "tb/depth_codec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=formats",
      "+test=ports",
      "+test=evict",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=bist",
      "+test=flush",
      "+test=workload",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +credits=4 +latency=40",
      "+test=random +seed=3 +idle=30 +throttle=30"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/unit_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/codec_slice.tcl",
    "sdc": [
      "constraints/codec_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
