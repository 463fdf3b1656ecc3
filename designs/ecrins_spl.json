{
  "top": "ecrins_spl",
  "files": [
    "rtl/common/spl_pkg.sv",
    "rtl/common/spl_clock_gate.sv",
    "rtl/common/spl_frame_fifo.sv",
    "rtl/common/spl_reset_sync.sv",
    "rtl/common/spl_sync.sv",
    "rtl/lane/spl_crc32.sv",
    "rtl/lane/spl_elastic_buffer.sv",
    "rtl/lane/spl_frame_assembly.sv",
    "rtl/lane/spl_lane.sv",
    "rtl/lane/spl_link_layer.sv",
    "rtl/lane/spl_link_state.sv",
    "rtl/lane/spl_open_decode.sv",
    "rtl/lane/spl_primitive_decode.sv",
    "rtl/lane/spl_rx_path.sv",
    "rtl/lane/spl_scrambler.sv",
    "rtl/lane/spl_tx_path.sv",
    "rtl/common/spl_sram_256x128.sv",
    "rtl/common/spl_sram_256x64.sv",
    "rtl/top/ecrins_spl.sv",
    "rtl/top/spl_aff_tracker.sv",
    "rtl/top/spl_clock_reset.sv",
    "rtl/top/spl_host_rx_arbiter.sv",
    "rtl/top/spl_host_tx_steering.sv",
    "rtl/top/spl_reg_block.sv",
    "rtl/top/spl_rx_buffer.sv",
    "rtl/top/spl_tx_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "tx_clk",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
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
    "top": "ecrins_spl_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_clock.sv",
      "tb/bench_remote.sv",
      "tb/bench_host_receive.sv",
      "tb/bench_host_transmit.sv",
      "tb/bench_register_port.sv",
      "tb/ecrins_spl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sata_hold",
      "+test=stp",
      "+test=smp",
      "+test=errors",
      "+test=link_updown",
      "+test=resets",
      "+test=stall",
      "+test=quarter_rate",
      "+test=reg_race",
      "+test=spread",
      "+test=link_drop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/selftest.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "spl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ecrins_spl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
