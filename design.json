{
  "top": "elblag_vtx",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_apb_bridge.sv",
    "rtl/vtx_bus_station.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_coded_merge.sv",
    "rtl/vtx_coded_packer.sv",
    "rtl/vtx_enc_fifo.sv",
    "rtl/vtx_enc_line_store.sv",
    "rtl/vtx_enc_packer.sv",
    "rtl/vtx_encoder.sv",
    "rtl/vtx_ingest.sv",
    "rtl/vtx_mac_output.sv",
    "rtl/vtx_media_clock.sv",
    "rtl/vtx_packet_buffer.sv",
    "rtl/vtx_pgroup_packer.sv",
    "rtl/vtx_rate_ctrl.sv",
    "rtl/vtx_regs.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_shaper.sv",
    "rtl/vtx_sram_256x128.sv",
    "rtl/vtx_sram_256x32.sv",
    "rtl/vtx_sram_256x64.sv",
    "rtl/vtx_sram_64x256.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_transmit.sv",
    "rtl/elblag_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elblag_vtx_tb",
    "files": [
      "tb/vtx_tb_pkg.sv",
      "tb/elblag_vtx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=modeedge",
      "+test=keptbank",
      "+test=overflow",
      "+test=cutclosed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=regs",
      "+test=coded",
      "+test=pacing",
      "+test=rawgap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/coding.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_encoder_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
