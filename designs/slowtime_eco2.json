{
  "top": "slowtime",
  "files": [
    "build/slowtime_eco2/tree/rtl/common/clock_gate.sv",
    "build/slowtime_eco2/tree/rtl/common/reset_sync.sv",
    "build/slowtime_eco2/tree/rtl/common/revision_tie.sv",
    "build/slowtime_eco2/tree/rtl/common/sram_256x32.sv",
    "build/slowtime_eco2/tree/rtl/common/sram_512x64.sv",
    "build/slowtime_eco2/tree/rtl/common/sync_2ff.sv",
    "build/slowtime_eco2/tree/rtl/generated/clean_kernel_rom.sv",
    "build/slowtime_eco2/tree/rtl/generated/twiddle_rom.sv",
    "build/slowtime_eco2/tree/rtl/generated/window_rom.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/channel_control.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/clean_engine.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/clean_lane.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/corner_store.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/doppler_fft.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/ingress.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/magnitude_estimator.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/noise_floor.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/peak_output.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/peak_search.sv",
    "build/slowtime_eco2/tree/rtl/rx_channel/rx_channel.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/channel_strip.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/code_generator.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/combiner.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/dma_streamer.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/frame_sequencer.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/ratio_divider.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/record_buffer.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/record_skid.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/register_file.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/register_port.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/slowtime.sv",
    "build/slowtime_eco2/tree/rtl/slowtime/threshold_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slowtime_tb",
    "files": [
      "tb/slowtime_tb_pkg.sv",
      "tb/slowtime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=backpressure",
      "+test=overflow",
      "+test=tags",
      "+test=midframe",
      "+test=resets",
      "+test=reset_sweep",
      "+test=single_target",
      "+test=review_cases",
      "+test=channel_enable",
      "+test=channel_snapshot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slowtime_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rx_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slowtime/setup.tcl",
    "sdc": [
      "constraints/slowtime_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
