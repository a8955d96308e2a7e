{
  "top": "dbf_slice",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_rst_sync.sv",
    "rtl/dbf_clk_gate.sv",
    "rtl/dbf_ram_coef.sv",
    "rtl/dbf_interp.sv",
    "rtl/dbf_coef_fetch.sv",
    "rtl/dbf_rotator.sv",
    "rtl/dbf_beam_sum.sv",
    "rtl/dbf_slice_ctrl.sv",
    "rtl/dbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bm",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_bm_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_tutsan_dbf",
    "files": [
      "rtl/dbf_ram_delay.sv",
      "rtl/dbf_ram_table.sv",
      "rtl/dbf_input.sv",
      "rtl/dbf_delay_line.sv",
      "rtl/dbf_sine_rom.sv",
      "rtl/dbf_track_gen.sv",
      "rtl/dbf_clk_ctrl.sv",
      "rtl/dbf_apb_regs.sv",
      "rtl/dbf_async_fifo.sv",
      "rtl/dbf_link_out.sv",
      "rtl/dbf_out_merge.sv",
      "rtl/tutsan_dbf.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_tutsan_dbf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=steps",
      "+test=coefrw",
      "+test=stops",
      "+test=idle_restart",
      "+test=reset_smp",
      "+test=apb_errors",
      "+test=no_converter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/dbf_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
