{
  "top": "tutsan_dbf",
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
    "rtl/dbf_slice.sv",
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
    "rtl/tutsan_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.6667,
      "target_ns": 6.6667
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
      "tb/tb_apb_master.sv",
      "tb/tb_tutsan_dbf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dbf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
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
