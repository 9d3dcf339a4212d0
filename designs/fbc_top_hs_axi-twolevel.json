{
  "top": "fbc_top",
  "files": [
    "build/hs/source/rtl/fbc_pkg.sv",
    "build/hs/source/rtl/fbc_clock_gate.sv",
    "build/hs/source/rtl/fbc_stage_register.sv",
    "build/hs/source/rtl/fbc_ram_64x64_1r1w.sv",
    "build/hs/source/rtl/fbc_tile_stats.sv",
    "build/hs/source/rtl/fbc_tile_fifo.sv",
    "build/hs/source/rtl/fbc_issue_control.sv",
    "build/hs/source/rtl/fbc_lane_staging.sv",
    "build/hs/source/rtl/fbc_cw_queue.sv",
    "build/hs/source/rtl/fbc_front_end.sv",
    "build/hs/source/rtl/fbc_start_plane.sv",
    "build/hs/source/rtl/fbc_codebook_fit.sv",
    "build/hs/source/rtl/fbc_error_sum.sv",
    "build/hs/source/rtl/fbc_packer.sv",
    "build/hs/source/rtl/fbc_reconstruct.sv",
    "build/hs/source/rtl/fbc_candidate_coder.sv",
    "build/hs/source/rtl/fbc_two_level.sv",
    "build/hs/source/rtl/fbc_select.sv",
    "build/hs/source/rtl/fbc_coder.sv",
    "build/hs/source/rtl/fbc_lane.sv",
    "build/hs/source/rtl/fbc_register_slice.sv",
    "build/hs/source/rtl/fbc_free_list.sv",
    "build/hs/source/rtl/fbc_write_queue.sv",
    "build/hs/source/rtl/fbc_segment_assembly.sv",
    "build/hs/source/rtl/fbc_packet_decode.sv",
    "build/hs/source/rtl/fbc_ram_256x128.sv",
    "build/hs/source/rtl/fbc_write_buffer.sv",
    "build/hs/source/rtl/fbc_address_generation.sv",
    "build/axi_eco/source/rtl/fbc_axi_write_master.sv",
    "build/hs/source/rtl/fbc_status.sv",
    "build/hs/source/rtl/fbc_top.sv"
  ],
  "inc": [],
  "defines": [
    "FBC_TWO_LEVEL"
  ],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/hs/source/tb/fbc_model_pkg.sv",
      "build/hs/source/tb/fbc_stimulus_pkg.sv",
      "build/hs/source/tb/fbc_tb_axi_slave.sv",
      "build/hs/source/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "FBC_TWO_LEVEL"
    ],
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
    "config": "flow/fbc_top_hs.mk",
    "sdc": [
      "constraints/fbc_top_hs.func.sdc"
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
