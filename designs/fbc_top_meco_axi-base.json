{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_stage_register.sv",
    "build/lp/source/rtl/fbc_ram_64x64_1r1w.sv",
    "rtl/fbc_tile_stats.sv",
    "build/lp/source/rtl/fbc_tile_fifo.sv",
    "rtl/fbc_issue_control.sv",
    "rtl/fbc_lane_staging.sv",
    "rtl/fbc_cw_queue.sv",
    "rtl/fbc_front_end.sv",
    "rtl/fbc_start_plane.sv",
    "rtl/fbc_codebook_fit.sv",
    "rtl/fbc_error_sum.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_reconstruct.sv",
    "rtl/fbc_candidate_coder.sv",
    "rtl/fbc_two_level.sv",
    "rtl/fbc_select.sv",
    "rtl/fbc_coder.sv",
    "rtl/fbc_lane.sv",
    "rtl/fbc_register_slice.sv",
    "rtl/fbc_free_list.sv",
    "rtl/fbc_write_queue.sv",
    "rtl/fbc_segment_assembly.sv",
    "build/lp/source/rtl/fbc_packet_decode.sv",
    "build/lp/source/rtl/fbc_ram_256x128.sv",
    "build/lp/source/rtl/fbc_write_buffer.sv",
    "rtl/fbc_address_generation.sv",
    "build/axi_eco/source/rtl/fbc_axi_write_master.sv",
    "build/lp/source/rtl/fbc_status.sv",
    "build/meco/source/rtl/fbc_top.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {
      "port": "vclk",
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
    "top": "fbc_tb",
    "files": [
      "build/meco/source/tb/fbc_model_pkg.sv",
      "build/meco/source/tb/fbc_stimulus_pkg.sv",
      "build/meco/source/tb/fbc_tb_axi_slave.sv",
      "build/meco/source/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall",
      "+test=reset",
      "+test=config",
      "+test=extreme",
      "+test=rotation",
      "+test=early_frame",
      "+test=axi_errors",
      "+test=dark_direct",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile_coder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fbc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_top.mk",
    "sdc": [
      "constraints/fbc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Embedded Codec Based on Predefined Bitplanes Comparison Coding for Mobile Video Applications"
    ]
  }
}
