{
  "top": "scmp_top",
  "files": [
    "rtl/common/scmp_pkg.sv",
    "rtl/channel/scmp_channel_pkg.sv",
    "rtl/common/scmp_clock_gate.sv",
    "rtl/common/scmp_reset_sync.sv",
    "rtl/common/scmp_ring_node.sv",
    "rtl/common/scmp_sync_bit.sv",
    "rtl/common/scmp_sync_gray.sv",
    "rtl/channel/scmp_background_unpacker.sv",
    "rtl/channel/scmp_blend_lane.sv",
    "rtl/channel/scmp_channel.sv",
    "rtl/channel/scmp_channel_station.sv",
    "rtl/channel/scmp_delay_line.sv",
    "rtl/channel/scmp_display_timing.sv",
    "rtl/channel/scmp_forward_clock.sv",
    "rtl/channel/scmp_icon_request.sv",
    "rtl/channel/scmp_lane_output.sv",
    "rtl/channel/scmp_layer.sv",
    "rtl/channel/scmp_link_fifo.sv",
    "rtl/channel/scmp_link_receiver.sv",
    "rtl/channel/scmp_output_buffer.sv",
    "rtl/channel/scmp_pixel_fifo.sv",
    "rtl/channel/scmp_region_signature.sv",
    "rtl/common/scmp_sync_bus.sv",
    "rtl/channel/scmp_tile_crc.sv",
    "rtl/top/scmp_axi_writer.sv",
    "rtl/top/scmp_buffer_manager.sv",
    "rtl/top/scmp_channel_control.sv",
    "rtl/top/scmp_clock_control.sv",
    "rtl/top/scmp_hsiao_decoder.sv",
    "rtl/top/scmp_hsiao_encoder.sv",
    "rtl/top/scmp_icon_store.sv",
    "rtl/top/scmp_link_sender.sv",
    "rtl/top/scmp_memory_path.sv",
    "rtl/top/scmp_prefetch_buffer.sv",
    "rtl/top/scmp_refetch.sv",
    "rtl/top/scmp_refetch_reader.sv",
    "rtl/top/scmp_refetch_scheduler.sv",
    "rtl/top/scmp_reset_control.sv",
    "rtl/top/scmp_ring_station_top.sv",
    "rtl/top/scmp_signature_table.sv",
    "rtl/top/scmp_sram_icon.sv",
    "rtl/top/scmp_sram_prefetch.sv",
    "rtl/top/scmp_sram_signature.sv",
    "rtl/top/scmp_stream_intake.sv",
    "rtl/top/scmp_top.sv",
    "rtl/top/scmp_writeback_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pix_clk0",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "pix_clk1",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "pix_clk2",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "pix_clk3",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scmp_tb",
    "files": [
      "tb/scmp_tb_pkg.sv",
      "tb/scmp_noc_model.sv",
      "tb/scmp_axi_checker.sv",
      "tb/scmp_compositor_driver.sv",
      "tb/scmp_ring_master.sv",
      "tb/scmp_display_checker.sv",
      "tb/scmp_fault_monitor.sv",
      "tb/scmp_vector_check.sv",
      "tb/scmp_tb_tasks.sv",
      "tb/scmp_tb_runs_stream.sv",
      "tb/scmp_tb_runs_reset.sv",
      "tb/scmp_tb_runs_check.sv",
      "tb/scmp_tb_runs_memory.sv",
      "tb/scmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=config_lock +then=core_reset",
      "+test=fault_hold +then=pixel_reset",
      "+test=ring_ready +then=ring_reset",
      "+test=handover",
      "+test=frame_cut +then=frame_rows",
      "+test=regions",
      "+test=counters +then=ecc",
      "+test=disable",
      "+test=standby",
      "+test=late_read +then=underflow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scmp_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "scmp_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
