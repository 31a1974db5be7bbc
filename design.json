{
  "top": "jongsong_dem",
  "files": [
    "rtl/dem_clock_gate.sv",
    "rtl/dem_clock_mux.sv",
    "rtl/dem_ingress.sv",
    "rtl/dem_config.sv",
    "rtl/dem_rotate.sv",
    "rtl/dem_bin.sv",
    "rtl/dem_accum.sv",
    "rtl/dem_grid_ctrl.sv",
    "rtl/dem_sram_bank.sv",
    "rtl/dem_sweep_lane.sv",
    "rtl/dem_egress.sv",
    "rtl/dem_status.sv",
    "rtl/jongsong_dem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jongsong_dem_tb",
    "files": [
      "tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/jongsong_dem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=terrain",
      "+test=repeats",
      "+test=config",
      "+test=overrun",
      "+test=reset",
      "+test=scan",
      "+test=random1",
      "+test=random2",
      "+test=random3",
      "+test=status",
      "+test=step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dem_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/jongsong_dem/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
