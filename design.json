{
  "top": "dsplane",
  "files": [
    "rtl/dsplane_pkg.sv",
    "rtl/dsp_reset_sync.sv",
    "rtl/dsp_sync.sv",
    "rtl/dsp_clock_gate.sv",
    "rtl/dsp_fifo.sv",
    "rtl/dsp_out_fifo.sv",
    "rtl/dsp_stage_ram.sv",
    "rtl/dsp_depth_table.sv",
    "rtl/dsp_stencil_table.sv",
    "rtl/dsp_reg_port.sv",
    "rtl/dsp_split_xbar.sv",
    "rtl/dsp_compactor.sv",
    "rtl/dsp_split_path.sv",
    "rtl/dsp_expander.sv",
    "rtl/dsp_merge_xbar.sv",
    "rtl/dsp_merge_path.sv",
    "rtl/dsp_meta_ctrl.sv",
    "rtl/dsp_split_ctrl.sv",
    "rtl/dsp_merge_ctrl.sv",
    "rtl/dsp_plane_arb.sv",
    "rtl/dsplane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dsplane_tb",
    "files": [
      "tb/dsplane_tb_pkg.sv",
      "tb/dsplane_scoreboard_pkg.sv",
      "tb/dsplane_env_pkg.sv",
      "tb/dsplane_tests_pkg.sv",
      "tb/dsplane_pk_agent.sv",
      "tb/dsplane_l2_model.sv",
      "tb/dsplane_reg_master.sv",
      "tb/dsplane_protocol_checks.sv",
      "tb/dsplane_tests.sv",
      "tb/dsplane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_d24s8.hex",
      "tests/cases/tile_s8d24.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=1",
      "+test=directed +seed=1 +reg_phase_ns=1.657",
      "+test=exceptions +seed=1",
      "+test=backpressure +seed=1",
      "+test=walks +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsplane_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsplane_func.sdc"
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
