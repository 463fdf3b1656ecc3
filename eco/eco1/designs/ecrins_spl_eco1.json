{
  "top": "ecrins_spl",
  "files": [
    "build/eco1/src/rtl/common/spl_pkg.sv",
    "build/eco1/src/rtl/common/spl_clock_gate.sv",
    "build/eco1/src/rtl/common/spl_frame_fifo.sv",
    "build/eco1/src/rtl/common/spl_reset_sync.sv",
    "build/eco1/src/rtl/common/spl_sync.sv",
    "build/eco1/src/rtl/lane/spl_crc32.sv",
    "build/eco1/src/rtl/lane/spl_elastic_buffer.sv",
    "build/eco1/src/rtl/lane/spl_frame_assembly.sv",
    "build/eco1/src/rtl/lane/spl_lane.sv",
    "build/eco1/src/rtl/lane/spl_link_layer.sv",
    "build/eco1/src/rtl/lane/spl_link_state.sv",
    "build/eco1/src/rtl/lane/spl_open_decode.sv",
    "build/eco1/src/rtl/lane/spl_primitive_decode.sv",
    "build/eco1/src/rtl/lane/spl_rx_path.sv",
    "build/eco1/src/rtl/lane/spl_scrambler.sv",
    "build/eco1/src/rtl/lane/spl_tx_path.sv",
    "build/eco1/src/rtl/common/spl_sram_256x128.sv",
    "build/eco1/src/rtl/common/spl_sram_256x64.sv",
    "build/eco1/src/rtl/top/ecrins_spl.sv",
    "build/eco1/src/rtl/top/spl_aff_tracker.sv",
    "build/eco1/src/rtl/top/spl_clock_reset.sv",
    "build/eco1/src/rtl/top/spl_host_rx_arbiter.sv",
    "build/eco1/src/rtl/top/spl_host_tx_steering.sv",
    "build/eco1/src/rtl/top/spl_reg_block.sv",
    "build/eco1/src/rtl/top/spl_rx_buffer.sv",
    "build/eco1/src/rtl/top/spl_tx_buffer.sv"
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
      "build/eco1/src/tb/bench_pkg.sv",
      "build/eco1/src/tb/bench_clock.sv",
      "build/eco1/src/tb/bench_remote.sv",
      "build/eco1/src/tb/bench_host_receive.sv",
      "build/eco1/src/tb/bench_host_transmit.sv",
      "build/eco1/src/tb/bench_register_port.sv",
      "build/eco1/src/tb/ecrins_spl_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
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
