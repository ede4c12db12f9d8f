{
  "top": "kotka_spi4",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/decode_8b10b.sv",
    "rtl/encode_8b10b.sv",
    "rtl/reg_ring.sv",
    "rtl/reset_mux.sv",
    "rtl/ring_counter.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_buffer_arbiter.sv",
    "rtl/rx_buffer_descriptors.sv",
    "rtl/rx_buffer_fifo.sv",
    "rtl/rx_buffer_output.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_word.sv",
    "rtl/sram_512x32.sv",
    "rtl/status_calendar.sv",
    "rtl/status_engine.sv",
    "rtl/status_receiver.sv",
    "rtl/status_sender.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_lane.sv",
    "rtl/tx_pick_first.sv",
    "rtl/tx_sched.sv",
    "rtl/tx_word.sv",
    "rtl/kotka_spi4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 10.288,
      "target_ns": 10.288
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kotka_spi4_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/kotka_codec_pkg.sv",
      "tb/kotka_line_pkg.sv",
      "tb/kotka_check_pkg.sv",
      "tb/kotka_spi4_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=latency",
      "+test=dip4",
      "+test=dip4_burst",
      "+test=errors",
      "+test=status_phase",
      "+test=packets",
      "+test=credit",
      "+test=one_channel",
      "+test=dip2",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kotka_spi4.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Design of SPI-4.2 Interface Core",
      "SPI-4.2 to ASI bridge controller"
    ]
  }
}
