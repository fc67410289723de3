{
  "top": "wbuf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/slice_request.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_store.sv",
    "rtl/slice_align.sv",
    "rtl/slice_zrun_decode.sv",
    "rtl/slice_plane_decode.sv",
    "rtl/slice_output.sv",
    "rtl/slice_fill.sv",
    "rtl/slice_control.sv",
    "rtl/wbuf_slice.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/sram_256x32.sv",
    "rtl/fill_ingress.sv",
    "rtl/staging_buffer.sv",
    "rtl/credit_counter.sv",
    "rtl/block_directory.sv",
    "rtl/reg_frontend.sv",
    "rtl/reg_port.sv",
    "rtl/register_stage.sv",
    "rtl/wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wbuf_tb",
    "files": [
      "tb/wbuf_ref_model.sv",
      "tb/wbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats +seed=1",
      "+test=slots",
      "+test=staging",
      "+test=bank",
      "+test=framing",
      "+test=frees",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wbuf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "wbuf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wbuf/config.mk",
    "sdc": [
      "flow/wbuf/wbuf.sdc"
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
