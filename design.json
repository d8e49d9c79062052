{
  "top": "mcdi",
  "files": [
    "rtl/mcdi_pkg.sv",
    "rtl/mcdi_band_buffer.sv",
    "rtl/mcdi_blend.sv",
    "rtl/mcdi_blender.sv",
    "rtl/mcdi_cadence.sv",
    "rtl/mcdi_chroma_port.sv",
    "rtl/mcdi_clock_gate.sv",
    "rtl/mcdi_comb_sum.sv",
    "rtl/mcdi_engine.sv",
    "rtl/mcdi_error_count.sv",
    "rtl/mcdi_event_hold.sv",
    "rtl/mcdi_intra.sv",
    "rtl/mcdi_job_queue.sv",
    "rtl/mcdi_line_buffer.sv",
    "rtl/mcdi_line_fetch.sv",
    "rtl/mcdi_line_order.sv",
    "rtl/mcdi_loader.sv",
    "rtl/mcdi_luma_port.sv",
    "rtl/mcdi_mc_fetch.sv",
    "rtl/mcdi_reference.sv",
    "rtl/mcdi_refine_control.sv",
    "rtl/mcdi_refine_stage.sv",
    "rtl/mcdi_regs.sv",
    "rtl/mcdi_reset_sync.sv",
    "rtl/mcdi_sad_array.sv",
    "rtl/mcdi_sad_column.sv",
    "rtl/mcdi_search_control.sv",
    "rtl/mcdi_search_row.sv",
    "rtl/mcdi_sram_128x64.sv",
    "rtl/mcdi_sram_256x64.sv",
    "rtl/mcdi_stream_in.sv",
    "rtl/mcdi_stream_out.sv",
    "rtl/mcdi_vector.sv",
    "rtl/mcdi_window_ports.sv",
    "rtl/mcdi_window_writer.sv",
    "rtl/mcdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcdi_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/mcdi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core,clear_resets",
      "+test=reset_axil,reset_writes",
      "+test=registers,clear_channels",
      "+test=cadence32,clear_lock32",
      "+test=cadence22,clear_lock22",
      "+test=edges,clear_taken",
      "+test=texture,taken_tiles",
      "+test=errors,taken_resets",
      "+test=irq,clear_edges",
      "+test=config,clear_idle,film_start"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mcdi_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcdi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sensor-aided block matching algorithm for translational motion estimation through a depth map"
    ]
  }
}