{
  "top": "mtse",
  "files": [
    "rtl/mtse_sync.sv",
    "rtl/mtse_reset_sync.sv",
    "rtl/mtse_clock_gate.sv",
    "rtl/mtse_sram512.sv",
    "rtl/mtse_sram256.sv",
    "rtl/mtse_regs.sv",
    "rtl/mtse_sequencer.sv",
    "rtl/mtse_capture.sv",
    "rtl/mtse_taper.sv",
    "rtl/mtse_twiddle.sv",
    "rtl/mtse_butterfly.sv",
    "rtl/mtse_fft.sv",
    "rtl/mtse_power_bin.sv",
    "rtl/mtse_power.sv",
    "rtl/mtse_leak_decode.sv",
    "rtl/mtse_wf_from_power.sv",
    "rtl/mtse_wf_mul.sv",
    "rtl/mtse_wf_add.sv",
    "rtl/mtse_wf_recip.sv",
    "rtl/mtse_lane.sv",
    "rtl/mtse_weighting.sv",
    "rtl/mtse_output.sv",
    "rtl/mtse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtse_tb",
    "files": [
      "tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/mtse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +cases=dc3,noise1,noise2,tiny +seed=2",
      "+test=cases +cases=noise4,zeros,minus1,fullscale +seed=3",
      "+test=cases +cases=step,strongtone,leakorder,leakcodes,leakrange +seed=4",
      "+test=drops +seed=5",
      "+test=config +phases=3 +seed=6",
      "+test=config +phases=12 +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_cfg +seed=9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=11",
      "+test=test_mode_deselect +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtse_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
