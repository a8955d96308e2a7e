{
  "top": "dbf_slice",
  "files": [
    "rtl/e8/dbf_pkg.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_rst_sync.sv",
    "rtl/dbf_clk_gate.sv",
    "rtl/dbf_ram_coef.sv",
    "rtl/dbf_interp.sv",
    "rtl/dbf_coef_fetch.sv",
    "rtl/e8/dbf_rotator.sv",
    "rtl/dbf_beam_sum.sv",
    "rtl/dbf_slice_ctrl.sv",
    "rtl/dbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bm",
      "period_ns": 7.2727,
      "target_ns": 7.2727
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
      "build/e8/eco/src/rtl/dbf_ram_delay.sv",
      "build/e8/eco/src/rtl/dbf_ram_table.sv",
      "build/e8/eco/src/rtl/dbf_input.sv",
      "build/e8/eco/src/rtl/dbf_delay_line.sv",
      "build/e8/eco/src/rtl/dbf_sine_rom.sv",
      "build/e8/eco/src/rtl/e8/dbf_track_gen.sv",
      "build/e8/eco/src/rtl/dbf_clk_ctrl.sv",
      "build/e8/eco/src/rtl/dbf_ident_revision.sv",
      "build/e8/eco/src/rtl/dbf_apb_regs.sv",
      "build/e8/eco/src/rtl/dbf_async_fifo.sv",
      "build/e8/eco/src/rtl/dbf_link_out.sv",
      "build/e8/eco/src/rtl/dbf_out_merge.sv",
      "build/e8/eco/src/rtl/tutsan_dbf.sv",
      "build/e8/eco/src/tb/tb_apb_master.sv",
      "build/e8/eco/src/tb/tb_tutsan_dbf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/e8"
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
  "spec": "doc/e8_specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/e8/slice/config.mk",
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
