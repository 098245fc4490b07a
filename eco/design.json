{
  "top": "fde",
  "files": [
    "build/eco/src/rtl/fde_sync.sv",
    "build/eco/src/rtl/fde_replica.sv",
    "build/eco/src/rtl/fde_clock_gate.sv",
    "build/eco/src/rtl/fde_ram_1p.sv",
    "build/eco/src/rtl/fde_ram_2p.sv",
    "build/eco/src/rtl/fde_cmul.sv",
    "build/eco/src/rtl/fde_timer.sv",
    "build/eco/src/rtl/fde_fft.sv",
    "build/eco/src/rtl/fde_ifft.sv",
    "build/eco/src/rtl/fde_regs_apb.sv",
    "build/eco/src/rtl/fde_regs_host.sv",
    "build/eco/src/rtl/fde_regs.sv",
    "build/eco/src/rtl/fde_host.sv",
    "build/eco/src/rtl/fde_init.sv",
    "build/eco/src/rtl/fde_input.sv",
    "build/eco/src/rtl/fde_tapmul.sv",
    "build/eco/src/rtl/fde_output.sv",
    "build/eco/src/rtl/fde_error.sv",
    "build/eco/src/rtl/fde_gradient.sv",
    "build/eco/src/rtl/fde_adapt.sv",
    "build/eco/src/rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "build/eco/src/tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=windows",
      "+test=converge",
      "+test=highgain",
      "+test=count1",
      "+test=gaps",
      "+test=edges",
      "+test=tapload",
      "+test=reset_compute",
      "+test=reset_apb",
      "+test=resets_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Arithmetic Systems in VLSI"
    ]
  }
}
