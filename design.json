{
  "top": "dhub",
  "files": [
    "rtl/sync2.sv", "rtl/reset_sync.sv", "rtl/clock_mux.sv", "rtl/clock_gate.sv",
    "rtl/crc16.sv", "rtl/hdr_check.sv", "rtl/cdc_fifo.sv", "rtl/link_rx.sv", "rtl/pkt_parser.sv",
    "rtl/sram_wrap.sv", "rtl/sram_bank.sv", "rtl/line_writer.sv", "rtl/line_reader.sv",
    "rtl/fill_loop.sv", "rtl/phase_acc.sv", "rtl/timing_gen.sv", "rtl/panel.sv",
    "rtl/framelock.sv", "rtl/port_out.sv", "rtl/spi_slave.sv", "rtl/reg_file.sv", "rtl/mbist.sv",
    "rtl/test_ctrl.sv", "rtl/dhub_core.sv", "rtl/dhub.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.510, "target_ns": 8.510},
    {"port": "link_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "dhub_tb", "files": ["tb/dhub_tb.sv"], "inc": ["tb"],
            "data": ["tests/cases/crc16_vectors.hex", "tests/cases/hdr_vectors.hex", "tests/cases/loop_vectors.hex"],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=resets", "+test=reset_min +then=opener_reset",
                         "+test=link_errors +then=link_reset_packet", "+test=skew3",
                         "+test=skew_beyond +then=ring_alias", "+test=loop", "+test=spi +then=link_reset_reader", "+test=mbist +then=ring_alias_c",
                         "+test=second_review +then=short_frames", "+test=clocks +then=short_skew",
                         "+test=refused +then=tag_alias"]},
  "spec": "doc/specification.rst",
  "model": "model/dhub_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "link_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
