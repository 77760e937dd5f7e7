import json
import os
import re
import subprocess
import sys

# Run as: python3 scripts/duty.py OUT_DIR [ROOT]
# Counts, for every register group of eight or more flops, the clock edges at
# which its load condition holds during the workload run of the bench. A probe
# module is written to OUT_DIR, bound into the bench top and compiled with the
# RTL, and the counts go to OUT_DIR/duty.tsv. A condition is written in the
# terms of its own module, "$." standing for the instance path, and "past(k, X)"
# for expression X at the k-th earlier edge of the same clock.

CORE = "dhub_tb.dut.u_core"
PANEL = CORE + ".g_panel[%d].u_panel"

# CLOCK DOMAINS
# Edges are counted while the rst_n pin is high.
DOMAINS = {
    "clk": CORE + ".clk",
    "link_clk": CORE + ".link_clock",
    "spi_sclk": CORE + ".spi_clock",
    "pclk0": CORE + ".g_port[0].u_port_out.pclk",
    "pclk1": CORE + ".g_port[1].u_port_out.pclk",
    "pclk2": CORE + ".g_port[2].u_port_out.pclk",
}

FREE = "free-running, enable mux"
EVERY = "free-running, loads every cycle"
GATED = "clock gate"
USEFUL = "free-running, loads every cycle (useful condition)"

GROUPS = []


def group(unit, module, register, flops, condition, state, domain="clk"):
    GROUPS.append(dict(unit=unit, module=module, register=register, flops=flops,
                       condition=condition, state=state, domain=domain))


# LINK DOMAIN
group("u_core.u_link_rx", "link_rx", "fall_data", 16, "$.rst_n", EVERY, "link_clk")
group("u_core.u_link_rx", "link_rx", "rise_data", 16, "$.rst_n", EVERY, "link_clk")
group("u_core.u_link_rx", "link_rx", "first_data", 16, "$.rst_n", EVERY, "link_clk")
for entry in range(8):
    group("u_core.u_cdc_fifo", "cdc_fifo", "memory[%d]" % entry, 34,
          "!$.full && $.write_pointer[2:0] == 3'd%d" % entry, FREE, "link_clk")

# PARSER
group("u_core.u_cdc_fifo", "cdc_fifo", "read_data", 34, "!$.empty", FREE)
group("u_core.u_pkt_parser", "pkt_parser", "words_left", 10, "$.link_reset || $.start_line || $.take_word", FREE)
group("u_core.u_pkt_parser", "pkt_parser", "crc", 16, "!$.link_reset && ($.start_line || $.take_word)", FREE)
group("u_core.u_pkt_parser", "pkt_parser", "line_number", 12, "$.start_line", FREE)
group("u_core.u_pkt_parser", "pkt_parser", "word_data", 32, "$.take_word", FREE)
group("u_core.u_framelock", "framelock", "frame_count", 16, "!$.link_reset && $.fire", FREE)

# PANELS
for p in range(3):
    unit = "u_core.g_panel[%d].u_panel" % p

    writer = unit + ".u_writer"
    group(writer, "line_writer", "last_line", 12, "$.clear || $.line_start", FREE)
    group(writer, "line_writer", "line_q", 12, "$.clear || $.line_start", FREE)
    group(writer, "line_writer", "frame_base", 12, "$.clear || ($.line_start && $.new_frame && $.started)", FREE)
    group(writer, "line_writer", "position_sum_q", 12, "1'b1", EVERY)
    group(writer, "line_writer", "position_carry_q", 12, "1'b1", EVERY)
    group(writer, "line_writer", "frame_size", 12, "!$.header_q", FREE)
    group(writer, "line_writer", "next_base", 12, "1'b1", EVERY)
    group(writer, "line_writer", "space_limit", 12, "1'b1", EVERY)
    group(writer, "line_writer", "write_data", 32, "1'b1", EVERY)
    group(writer, "line_writer", "write_data", 32, "$.clear || $.word_valid", USEFUL)
    write_step = "$.clear || $.header_q || (!$.line_start && !$.commit_q && !$.abort_q && $.write_enable)"
    group(writer, "line_writer", "write_position", 12, write_step, FREE)
    group(writer, "line_writer", "words_left", 10, write_step, FREE)
    group(writer, "line_writer", "newest_end", 12, "$.clear || ($.commit_accepted && $.good_q)", FREE)
    group(writer, "line_writer", "valid_table", 8, "$.clear || $.commit_accepted || ($.header_q && $.space_ok)", FREE)
    group(writer, "line_writer", "good_table", 8, "$.clear || $.commit_accepted", FREE)
    group(writer, "line_writer", "frame_table", 16, "$.clear || $.commit_accepted", FREE)
    for slot in range(8):
        group(writer, "line_writer", "line_table[%d]" % slot, 12,
              "$.clear || ($.commit_accepted && $.line_slot == 3'd%d)" % slot, FREE)

    for macro in range(4):
        wrap = unit + ".u_bank.g_macro[%d].u_wrap" % macro
        group(wrap, "sram_wrap", "rdata", 32, "1'b1", EVERY)
        group(wrap, "sram_wrap", "rdata", 32, "past(1, $.macro_men && $.macro_ren)", USEFUL)

    reader = unit + ".u_reader"
    group(reader, "line_reader", "read_position", 12,
          "$.clear || ($.vsync && !$.frame_repeat) || (!$.vsync && ($.black_skip || $.read_grant))", FREE)
    group(reader, "line_reader", "words_to_fetch", 11, "$.clear || $.vsync || ($.line_begin && $.tag_match) || $.read_grant", FREE)
    for entry in range(4):
        group(reader, "line_reader", "fifo_word[%d]" % entry, 32,
              "!$.clear && !$.vsync && $.push_word && $.fifo_write == 2'd%d" % entry, FREE)
    group(reader, "line_reader", "pix_data", 16, "$.clear || $.step", FREE)

    loop = unit + ".u_loop"
    group(loop, "fill_loop", "fill_sample", 12, "$.clear || $.sample", FREE)
    group(loop, "fill_loop", "fill_ref", 12, "$.clear || ($.sample && $.resume)", FREE)
    group(loop, "fill_loop", "error_q", 13, "1'b1", EVERY)
    group(loop, "fill_loop", "error_q", 13, "$.clear || past(1, $.sample)", USEFUL)
    for register, flops in (("p_sum_q", 29), ("p_carry_q", 29), ("i_sum_q", 34), ("i_carry_q", 34)):
        group(loop, "fill_loop", register, flops, "1'b1", EVERY)
        group(loop, "fill_loop", register, flops, "$.clear || past(2, $.sample)", USEFUL)
    group(loop, "fill_loop", "integral", 32, "$.clear || ($.update[3] && !$.hold[3])", FREE)
    group(loop, "fill_loop", "proportional_q", 32, "1'b1", EVERY)
    group(loop, "fill_loop", "proportional_q", 32, "$.clear || past(3, $.sample)", USEFUL)
    group(loop, "fill_loop", "total_q", 34, "1'b1", EVERY)
    group(loop, "fill_loop", "total_q", 34, "$.clear || past(4, $.sample)", USEFUL)
    group(loop, "fill_loop", "increment", 32, "$.clear || $.update[5]", FREE)

    group(unit + ".u_phase", "phase_acc", "phase", 32, "$.clear || $.step", FREE)

    timing = unit + ".u_timing"
    counting = "$.clear || $.vsync || ($.step && $.tick && $.frame_state != 2'd0)"
    group(timing, "timing_gen", "h_count", 12, counting, FREE)
    group(timing, "timing_gen", "v_count", 12, counting, FREE)
    group(timing, "timing_gen", "v_count", 12, "$.clear || $.vsync || ($.step && $.tick && $.frame_state != 2'd0 && $.horizontal_blank && $.blank_end)", USEFUL.replace("loads every cycle", "own branch"))
    group(timing, "timing_gen", "line_number", 12, "$.clear || $.step", FREE)

    port = "u_core.g_port[%d].u_port_out" % p
    group(port, "port_out", "port_data", 16, "$.rst_n", EVERY, "pclk%d" % p)

# REGISTER FILE
registers = "u_core.u_reg_file"
group(registers, "reg_file", "read_value", 32, "$.read_strobe", FREE)
for i in range(5):
    group(registers, "reg_file", "link_count[%d]" % i, 16,
          "$.write_link_count[%d] || ($.link_event[%d] && $.link_count[%d] != 16'hFFFF)" % (i, i, i), FREE)
for p in range(3):
    for j in range(4):
        group(registers, "reg_file", "panel_count[%d][%d]" % (p, j), 16,
              "$.g_panel_count[%d].panel_clear[%d] || ($.g_panel_count[%d].panel_event[%d] && $.panel_count[%d][%d] != 16'hFFFF)"
              % (p, j, p, j, p, j), FREE)
settings = (("h_active_q", 11), ("h_blank_q", 12), ("v_active_q", 12), ("v_blank_q", 12), ("nominal_inc_q", 32),
            ("kp_q", 16), ("ki_q", 16), ("i_limit_q", 31), ("inc_min_q", 32), ("inc_max_q", 32))
for p in range(3):
    for k, (register, flops) in enumerate(settings):
        group(registers + ".g_settings[%d]" % p, "reg_file", register, flops,
              "$.load[%d]" % k, GATED)

# SPI
spi = "u_core.u_spi_slave"
group(spi, "spi_slave", "shift", 31, "$.frame_rst_n", EVERY, "spi_sclk")
group(spi, "spi_slave", "read_shift", 32, "$.frame_rst_n", EVERY, "spi_sclk")
group(spi, "spi_slave", "write_data", 32, "$.frame_done && !$.read_frame", FREE, "spi_sclk")

# MBIST
for register, flops in (("address", 9), ("mem_address", 9), ("fail", 12)):
    group("u_core.u_mbist", "mbist", register, flops, "$.running || $.start", GATED)


# REFERENCE SIGNALS
# Counted like a load condition, to show what the duties above are made of.
SIGNALS = [("u_core.u_reg_file", "link_reset"), ("u_core.u_cdc_fifo", "!empty"), ("u_core.u_pkt_parser", "take_word"),
           ("u_core.u_pkt_parser", "start_line"), ("u_core.u_framelock", "fire"), ("u_core.u_mbist", "running")]
for p in range(3):
    unit = "u_core.g_panel[%d].u_panel" % p
    SIGNALS += [(unit, "panel_reset"), (unit + ".u_reader", "step"), (unit + ".u_phase", "tick"),
                (unit + ".u_phase", "step && tick"), (unit + ".u_reader", "read_grant"),
                (unit + ".u_reader", "read_valid"), (unit + ".u_writer", "write_enable"),
                (unit + ".u_writer", "line_start"), (unit + ".u_loop", "sample"),
                (unit + ".u_timing", "line_begin"), (unit + ".u_timing", "frame_state != 2'd0")]
for item in SIGNALS:
    condition = re.sub(r"\b([a-z_]+)\b", r"$.\1", item[1])
    group(item[0], "", item[1], 0, condition, "signal")


# PROBE
def expression(text, path, histories):
    def past(match):
        depth, inner = int(match.group(1)), match.group(2)
        name = "history_%d" % len(histories)
        histories.append((name, depth, inner.replace("$.", path + ".")))
        return "%s[%d]" % (name, depth)
    text = re.sub(r"past\((\d+), ([^()]*(?:\([^()]*\))?[^()]*)\)", past, text)
    return text.replace("$.", path + ".")


def probe_text():
    lines = ["`timescale 1ns/1ps", "module duty_probe;", ""]
    lines.append("  longint edges [%d];" % len(DOMAINS))
    lines.append("  longint count [%d];" % len(GROUPS))
    body = {domain: [] for domain in DOMAINS}
    histories = {domain: [] for domain in DOMAINS}
    for index, item in enumerate(GROUPS):
        path = "dhub_tb.dut." + item["unit"]
        condition = expression(item["condition"], path, histories[item["domain"]])
        body[item["domain"]].append("      if ((%s) === 1'b1) count[%d]++;" % (condition, index))
    for number, (domain, clock) in enumerate(DOMAINS.items()):
        for name, depth, _ in histories[domain]:
            lines.append("  logic [%d:0] %s = '0;" % (depth, name))
        lines.append("")
        lines.append("  always @(posedge %s) begin" % clock)
        lines.append("    if (%s.rst_n === 1'b1) begin" % CORE)
        lines.append("      edges[%d]++;" % number)
        lines.extend(body[domain])
        lines.append("    end")
        for name, depth, inner in histories[domain]:
            lines.append("    %s = {%s[%d:1], (%s) === 1'b1};" % (name, name, depth - 1, inner) if depth > 1
                         else "    %s[1] = (%s) === 1'b1;" % (name, inner))
        lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    for (int i = 0; i < %d; i++) $display(\"DUTY_EDGES %%0d %%0d\", i, edges[i]);" % len(DOMAINS))
    lines.append("    for (int i = 0; i < %d; i++) $display(\"DUTY_COUNT %%0d %%0d\", i, count[i]);" % len(GROUPS))
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind dhub_tb duty_probe u_duty_probe();")
    return "\n".join(lines) + "\n"


# KIT CELL MODELS
# Behaviour only, for the few kit cells that the RTL instantiates.
CELLS = """`timescale 1ns/1ps
module sg13g2_IOPadIn(output wire p2c, input wire pad); assign p2c = pad; endmodule
module sg13g2_IOPadOut4mA(output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadTriOut4mA(output wire pad, input wire c2p, input wire c2p_en); assign pad = c2p_en ? c2p : 1'bz; endmodule
module sg13g2_IOPadVdd(); endmodule
module sg13g2_IOPadVss(); endmodule
module sg13g2_IOPadIOVdd(); endmodule
module sg13g2_IOPadIOVss(); endmodule
module sg13g2_mux2_1(output wire X, input wire A0, input wire A1, input wire S); assign X = S ? A1 : A0; endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open_q;
  always_latch if (!CLK) open_q = GATE | SCE;
  assign GCLK = CLK & open_q;
endmodule
"""


def main():
    out = os.path.abspath(sys.argv[1])
    root = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else ".")
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(root, "design.json")))
    bench = design["bench"]
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

    with open(os.path.join(out, "duty_probe.sv"), "w") as handle:
        handle.write(probe_text())
    with open(os.path.join(out, "cells.sv"), "w") as handle:
        handle.write(CELLS)

    # BUILD
    sources = [os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(out, "cells.sv")]
    sources += [os.path.join(root, name) for name in design["files"] + bench["files"]]
    sources.append(os.path.join(out, "duty_probe.sv"))
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", os.path.join(out, "obj"), "--cc", "--main", "--exe", "--top-module", bench["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4"]
    command += ["-I" + os.path.join(root, name) for name in bench["inc"]] + ["-I" + os.path.join(root, "rtl")]
    command += sources
    subprocess.run(command, cwd=root, check=True)
    subprocess.run(["make", "-s", "-C", os.path.join(out, "obj"), "-f", "Vdhub_tb.mk", "-j", "4",
                    "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], check=True)

    # WORKLOAD RUN
    period = [c["period_ns"] for c in design["clocks"] if c["port"] == "clk"][0]
    run = subprocess.run([os.path.join(out, "obj", "bench"), "+verilator+seed+1", "+test=workload",
                          "+period_ns=%g" % period], cwd=root, capture_output=True, text=True)
    with open(os.path.join(out, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "BENCH PASS" not in run.stdout:
        sys.exit("duty: the workload run did not pass, see %s" % os.path.join(out, "run.log"))

    edges = {int(a): int(b) for a, b in re.findall(r"^DUTY_EDGES (\d+) (\d+)$", run.stdout, re.M)}
    counts = {int(a): int(b) for a, b in re.findall(r"^DUTY_COUNT (\d+) (\d+)$", run.stdout, re.M)}
    if len(edges) != len(DOMAINS) or len(counts) != len(GROUPS):
        sys.exit("duty: the probe printed %d of %d domains and %d of %d groups"
                 % (len(edges), len(DOMAINS), len(counts), len(GROUPS)))

    # TABLE
    domains = list(DOMAINS)
    with open(os.path.join(out, "duty.tsv"), "w") as handle:
        handle.write("unit\tmodule\tregister\tflops\tload_condition\tduty\tstate\n")
        for index, item in enumerate(GROUPS):
            if item["state"] == "signal":
                continue
            total = edges[domains.index(item["domain"])]
            if total == 0:
                sys.exit("duty: no %s edge counted" % item["domain"])
            condition = item["condition"].replace("$.", "")
            if item["domain"] != "clk":
                condition += " (%s edges)" % item["domain"].rstrip("012")
            handle.write("%s\t%s\t%s\t%d\t%s\t%.6f\t%s\n" % (item["unit"], item["module"], item["register"],
                                                            item["flops"], condition, counts[index] / total,
                                                            item["state"]))
    with open(os.path.join(out, "signals.tsv"), "w") as handle:
        handle.write("unit\tsignal\tshare\n")
        for index, item in enumerate(GROUPS):
            if item["state"] == "signal":
                handle.write("%s\t%s\t%.6f\n" % (item["unit"], item["register"], counts[index] / edges[0]))
    for number, domain in enumerate(domains):
        print("%s edges %d" % (domain, edges[number]))
    print("groups %d, table %s" % (len(GROUPS), os.path.join(out, "duty.tsv")))


if __name__ == "__main__":
    main()
