{
  "top": "dhub",
  "files": [
    "build/eco1/src/rtl/sync2.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/crc16.sv",
    "build/eco1/src/rtl/hdr_check.sv",
    "build/eco1/src/rtl/cdc_fifo.sv",
    "build/eco1/src/rtl/link_rx.sv",
    "build/eco1/src/rtl/pkt_parser.sv",
    "build/eco1/src/rtl/sram_wrap.sv",
    "build/eco1/src/rtl/sram_bank.sv",
    "build/eco1/src/rtl/line_writer.sv",
    "build/eco1/src/rtl/line_reader.sv",
    "build/eco1/src/rtl/fill_loop.sv",
    "build/eco1/src/rtl/phase_acc.sv",
    "build/eco1/src/rtl/timing_gen.sv",
    "build/eco1/src/rtl/panel.sv",
    "build/eco1/src/rtl/framelock.sv",
    "build/eco1/src/rtl/port_out.sv",
    "build/eco1/src/rtl/spi_slave.sv",
    "build/eco1/src/rtl/reg_file.sv",
    "build/eco1/src/rtl/mbist.sv",
    "build/eco1/src/rtl/test_ctrl.sv",
    "build/eco1/src/rtl/dhub_core.sv",
    "build/eco1/src/rtl/dhub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dhub_tb",
    "files": [
      "build/eco1/src/tb/dhub_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases/crc16_vectors.hex",
      "tests/cases/hdr_vectors.hex",
      "tests/cases/loop_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min",
      "+test=link_errors",
      "+test=skew3",
      "+test=skew_beyond",
      "+test=loop",
      "+test=spi",
      "+test=mbist",
      "+test=second_review",
      "+test=clocks",
      "+test=refused"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dhub_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "link_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
