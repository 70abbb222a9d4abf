{
  "top": "slowtime",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/revision_tie.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/generated/clean_kernel_rom.sv",
    "rtl/generated/twiddle_rom.sv",
    "rtl/generated/window_rom.sv",
    "rtl/rx_channel/channel_control.sv",
    "rtl/rx_channel/clean_engine.sv",
    "rtl/rx_channel/clean_lane.sv",
    "rtl/rx_channel/corner_store.sv",
    "rtl/rx_channel/doppler_fft.sv",
    "rtl/rx_channel/ingress.sv",
    "rtl/rx_channel/magnitude_estimator.sv",
    "rtl/rx_channel/noise_floor.sv",
    "rtl/rx_channel/peak_output.sv",
    "rtl/rx_channel/peak_search.sv",
    "rtl/rx_channel/rx_channel.sv",
    "rtl/slowtime/channel_strip.sv",
    "rtl/slowtime/code_generator.sv",
    "rtl/slowtime/combiner.sv",
    "rtl/slowtime/dma_streamer.sv",
    "rtl/slowtime/frame_sequencer.sv",
    "rtl/slowtime/ratio_divider.sv",
    "rtl/slowtime/record_buffer.sv",
    "rtl/slowtime/record_skid.sv",
    "rtl/slowtime/register_file.sv",
    "rtl/slowtime/register_port.sv",
    "rtl/slowtime/slowtime.sv",
    "rtl/slowtime/threshold_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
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
