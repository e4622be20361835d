{
  "top": "dmttx",
  "files": [
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_pkg.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_sync.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_reset_sync.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_clock_mux.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_clock_gate.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_clock_ctrl.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_cfg_cross.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_status_cross.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_status_events.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_regs.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_bank64.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_bank128.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_round.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_cmul.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_twiddle.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_radix16.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_ifft_rotate.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_ifft_radix16_narrow.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_front_profile.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_ingress.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_mapper_reader.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_mapper_point.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_mapper.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_front.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_pass1.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_pass2.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_ifft.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_output_scale.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx_output.sv",
    "build/flow/points2/metal_eco/mute/source/rtl/dmttx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmttx_tb",
    "files": [
      "tb/dmttx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=core_reset",
      "+test=reset_tone",
      "+test=reg_reset",
      "+test=sparse",
      "+test=errors",
      "+test=events",
      "+test=flow",
      "+test=registers",
      "+test=mixed_1",
      "+test=mute"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/flow/points2/metal_eco/mute/source/model/dmttx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dmttx_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design studies for ASIC implementations of 28 GS/s optical QPSK- and 16-QAM-OFDM transceivers, Optics Express 19(21), 2011"
    ]
  }
}
