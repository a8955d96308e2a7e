{
  "top": "tutsan_dbf",
  "files": [
    "build/e8/eco/src/rtl/e8/dbf_pkg.sv",
    "build/e8/eco/src/rtl/dbf_sync.sv",
    "build/e8/eco/src/rtl/dbf_rst_sync.sv",
    "build/e8/eco/src/rtl/dbf_clk_gate.sv",
    "build/e8/eco/src/rtl/dbf_ram_coef.sv",
    "build/e8/eco/src/rtl/dbf_interp.sv",
    "build/e8/eco/src/rtl/dbf_coef_fetch.sv",
    "build/e8/eco/src/rtl/e8/dbf_rotator.sv",
    "build/e8/eco/src/rtl/dbf_beam_sum.sv",
    "build/e8/eco/src/rtl/dbf_slice_ctrl.sv",
    "build/e8/eco/src/rtl/dbf_slice.sv",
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
    "build/e8/eco/src/rtl/tutsan_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_lnk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tutsan_dbf",
    "files": [
      "build/e8/eco/src/tb/tb_apb_master.sv",
      "build/e8/eco/src/tb/tb_tutsan_dbf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/e8"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_smp",
      "+test=reset_lnk",
      "+test=reset_apb",
      "+test=steps",
      "+test=swap",
      "+test=coefrw",
      "+test=idle_restart",
      "+test=link_stop",
      "+test=apb_errors",
      "+test=stops",
      "+test=no_converter +scan_mode"
    ]
  },
  "spec": "doc/e8_specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dbf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/e8/top/config.mk",
    "sdc": [
      "constraints/tutsan_dbf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
