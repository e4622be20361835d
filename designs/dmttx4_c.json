{
  "top": "dmttx",
  "files": [
    "rtl/dmttx_pkg.sv",
    "rtl/dmttx_sync.sv",
    "rtl/dmttx_reset_sync.sv",
    "rtl/dmttx_clock_mux.sv",
    "rtl/dmttx_clock_gate.sv",
    "rtl/dmttx_clock_ctrl.sv",
    "rtl/dmttx_cfg_cross.sv",
    "rtl/dmttx_status_cross.sv",
    "rtl/dmttx_status_events.sv",
    "rtl/dmttx_regs.sv",
    "rtl/dmttx_bank64.sv",
    "rtl/dmttx_bank128.sv",
    "rtl/dmttx_round.sv",
    "rtl/dmttx_cmul.sv",
    "rtl/dmttx_twiddle.sv",
    "rtl/dmttx_radix16.sv",
    "rtl/dmttx_ifft_rotate.sv",
    "rtl/dmttx_ifft_radix16_narrow.sv",
    "rtl/dmttx_front_profile.sv",
    "rtl/dmttx_ingress.sv",
    "rtl/dmttx_mapper_reader.sv",
    "rtl/dmttx_mapper_point.sv",
    "rtl/dmttx_mapper.sv",
    "rtl/dmttx_front.sv",
    "rtl/dmttx_pass1.sv",
    "rtl/dmttx_pass2.sv",
    "rtl/dmttx_ifft.sv",
    "rtl/dmttx_output_scale.sv",
    "rtl/dmttx_output.sv",
    "rtl/dmttx.sv"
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
      "+test=mute4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmttx_model.py",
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
  },
  "defines": {
    "DMTTX_POINTS": "4"
  }
}
