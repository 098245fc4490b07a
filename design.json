{
  "top": "fde",
  "files": [
    "rtl/fde_sync.sv",
    "rtl/fde_replica.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_ram_1p.sv",
    "rtl/fde_ram_2p.sv",
    "rtl/fde_cmul.sv",
    "rtl/fde_timer.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_ifft.sv",
    "rtl/fde_regs_apb.sv",
    "rtl/fde_regs_host.sv",
    "rtl/fde_regs.sv",
    "rtl/fde_host.sv",
    "rtl/fde_init.sv",
    "rtl/fde_input.sv",
    "rtl/fde_tapmul.sv",
    "rtl/fde_output.sv",
    "rtl/fde_error.sv",
    "rtl/fde_gradient.sv",
    "rtl/fde_adapt.sv",
    "rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fde_tb",
    "files": ["tb/fde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Design of Arithmetic Systems in VLSI"]}
}
