{
  "top": "pcbf_top",
  "files": [
    "build/eco/src/rtl/pcbf_pkg.sv",
    "build/eco/src/rtl/lib/pcbf_clock_gate.sv",
    "build/eco/src/rtl/lib/pcbf_sram_256x64.sv",
    "build/eco/src/rtl/lib/pcbf_regfile_64x64.sv",
    "build/eco/src/rtl/part/pcbf_bc_copy.sv",
    "build/eco/src/rtl/part/pcbf_bc_input.sv",
    "build/eco/src/rtl/part/pcbf_beam_ctrl.sv",
    "build/eco/src/rtl/part/pcbf_beam_lane.sv",
    "build/eco/src/rtl/part/pcbf_part.sv",
    "build/eco/src/rtl/part/pcbf_sincos_rom.sv",
    "build/eco/src/rtl/part/pcbf_steer_scale.sv",
    "build/eco/src/rtl/part/pcbf_steer_table.sv",
    "build/eco/src/rtl/part/pcbf_vis_accum.sv",
    "build/eco/src/rtl/part/pcbf_vis_banks.sv",
    "build/eco/src/rtl/part/pcbf_xlane.sv",
    "build/eco/src/rtl/part/pcbf_xsel.sv",
    "build/eco/src/rtl/lib/pcbf_sram_256x128.sv",
    "build/eco/src/rtl/top/pcbf_axil_slave.sv",
    "build/eco/src/rtl/top/pcbf_broadcast.sv",
    "build/eco/src/rtl/top/pcbf_cfg_bridge.sv",
    "build/eco/src/rtl/top/pcbf_combine.sv",
    "build/eco/src/rtl/top/pcbf_corner_turn.sv",
    "build/eco/src/rtl/top/pcbf_ingest.sv",
    "build/eco/src/rtl/top/pcbf_out_stream.sv",
    "build/eco/src/rtl/top/pcbf_regs.sv",
    "build/eco/src/rtl/top/pcbf_sweep_ctrl.sv",
    "build/eco/src/rtl/top/pcbf_top.sv",
    "build/eco/src/rtl/top/pcbf_working_copy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcbf_tb",
    "files": [
      "build/eco/src/tb/pcbf_model.sv",
      "build/eco/src/tb/pcbf_scoreboard.sv",
      "build/eco/src/tb/pcbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=tables",
      "+test=grid",
      "+test=resets",
      "+test=last_block",
      "+test=core_reset",
      "+test=cut",
      "+test=gaps",
      "+test=order",
      "+test=registers",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/pcbf_model.sv",
  "macros": [
    "pcbf_part",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcbf_top/config.mk",
    "sdc": [
      "constraints/pcbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles_at_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Back End Capabilities and Specifications",
      "On the Instrumentation of the Omniscope"
    ]
  }
}
