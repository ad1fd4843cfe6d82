{
  "top": "pcbf_part",
  "files": [
    "rtl/pcbf_pkg.sv",
    "rtl/lib/pcbf_clock_gate.sv",
    "rtl/lib/pcbf_sram_256x64.sv",
    "rtl/lib/pcbf_regfile_64x64.sv",
    "rtl/part/pcbf_bc_copy.sv",
    "rtl/part/pcbf_bc_input.sv",
    "rtl/part/pcbf_beam_ctrl.sv",
    "rtl/part/pcbf_beam_lane.sv",
    "rtl/part/pcbf_part.sv",
    "rtl/part/pcbf_sincos_rom.sv",
    "rtl/part/pcbf_steer_scale.sv",
    "rtl/part/pcbf_steer_table.sv",
    "rtl/part/pcbf_vis_accum.sv",
    "rtl/part/pcbf_vis_banks.sv",
    "rtl/part/pcbf_xlane.sv",
    "rtl/part/pcbf_xsel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcbf_tb",
    "files": [
      "rtl/lib/pcbf_sram_256x128.sv",
      "rtl/top/pcbf_axil_slave.sv",
      "rtl/top/pcbf_broadcast.sv",
      "rtl/top/pcbf_cfg_bridge.sv",
      "rtl/top/pcbf_combine.sv",
      "rtl/top/pcbf_corner_turn.sv",
      "rtl/top/pcbf_ingest.sv",
      "rtl/top/pcbf_out_stream.sv",
      "rtl/top/pcbf_regs.sv",
      "rtl/top/pcbf_sweep_ctrl.sv",
      "rtl/top/pcbf_top.sv",
      "rtl/top/pcbf_working_copy.sv",
      "tb/pcbf_model.sv",
      "tb/pcbf_scoreboard.sv",
      "tb/pcbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
  "model": "tb/pcbf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcbf_part/config.mk",
    "sdc": [
      "constraints/pcbf_part.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
