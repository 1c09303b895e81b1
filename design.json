{
  "top": "psw",
  "files": [
    "rtl/psw_pkg.sv",
    "rtl/psw_ahb_slave.sv",
    "rtl/psw_calendar.sv",
    "rtl/psw_cfg_cross.sv",
    "rtl/psw_cfg_stage.sv",
    "rtl/psw_clock_gate.sv",
    "rtl/psw_commit.sv",
    "rtl/psw_crossbar.sv",
    "rtl/psw_ctrl_regs.sv",
    "rtl/psw_datapath.sv",
    "rtl/psw_egress_port.sv",
    "rtl/psw_engine.sv",
    "rtl/psw_engine_arbiter.sv",
    "rtl/psw_engine_max4.sv",
    "rtl/psw_engine_patch.sv",
    "rtl/psw_ingress_port.sv",
    "rtl/psw_map_table.sv",
    "rtl/psw_maps.sv",
    "rtl/psw_oam.sv",
    "rtl/psw_oam_port.sv",
    "rtl/psw_ram_1r1w_128x64.sv",
    "rtl/psw_ram_1r1w_64x64.sv",
    "rtl/psw_ram_sp_256x32.sv",
    "rtl/psw_ram_sp_64x256.sv",
    "rtl/psw_reset_ctrl.sv",
    "rtl/psw_reset_sync.sv",
    "rtl/psw_sync.sv",
    "rtl/psw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psw_tb",
    "files": [
      "model/psw_model_pkg.sv",
      "tb/psw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=commit",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_fab",
      "+test=reset_random",
      "+test=oam",
      "+test=protect",
      "+test=commit +far_end_fault",
      "+test=eng_events",
      "+test=far_end_irq",
      "+test=corners +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psw_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psw_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
