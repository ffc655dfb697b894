{
  "top": "key_builder",
  "files": [
    "build/eco/revc/rtl/common/clock_gate.sv",
    "build/eco/revc/rtl/common/reset_sync.sv",
    "build/eco/revc/rtl/common/sram_64x256.sv",
    "build/eco/revc/rtl/common/sync_2ff.sv",
    "build/eco/revc/rtl/key_builder/key_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atcam_tb",
    "files": [
      "build/eco/revc/rtl/common/sram_256x128.sv",
      "build/eco/revc/rtl/common/sram_128x64.sv",
      "build/eco/revc/rtl/lookup_slice/bucket_codeword.sv",
      "build/eco/revc/rtl/lookup_slice/lookup_slice.sv",
      "build/eco/revc/rtl/lookup_slice/secded_decode.sv",
      "build/eco/revc/rtl/atcam_top/atcam_top.sv",
      "build/eco/revc/rtl/atcam_top/ring_node.sv",
      "build/eco/revc/rtl/atcam_top/secded_encode.sv",
      "build/eco/revc/rtl/atcam_top/write_staging.sv",
      "build/eco/revc/tb/atcam_tb.sv"
    ],
    "instance": "dut.u_key_builder",
    "plusargs": [
      "+test=workload",
      "+test=rewrite",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=ordering",
      "+test=errors",
      "+test=registers",
      "+test=scan",
      "+test=entry_reset",
      "+test=revb_ecc",
      "+test=revb_l4",
      "+test=revc_share"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "inc": []
  },
  "spec": "doc/specification.rst",
  "model": "model/atcam_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/key_builder/config.mk",
    "sdc": [
      "constraints/key_builder.func.sdc"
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
