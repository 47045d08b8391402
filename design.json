{
  "top": "tile_compositor",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/mem_lane_fifo.sv",
    "rtl/mem_acc_bank.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_reader.sv",
    "rtl/closed_id_list.sv",
    "rtl/time_sum.sv",
    "rtl/tile_scheduler.sv",
    "rtl/dispatcher.sv",
    "rtl/accumulate_pipe.sv",
    "rtl/bank_crossbar.sv",
    "rtl/accumulator_bank.sv",
    "rtl/pixel_accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/pyramid_reducer.sv",
    "rtl/packet_packer.sv",
    "rtl/stream_output.sv",
    "rtl/tile_drain.sv",
    "rtl/core_counters.sv",
    "rtl/register_block.sv",
    "rtl/tile_compositor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tile_compositor_tb",
    "files": [
      "tb/tile_compositor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=backpressure",
      "+test=timeout",
      "+test=errors",
      "+test=registers",
      "+test=hazards",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stall",
      "+test=recovery",
      "+test=reset_outputs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/tile_compositor.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
