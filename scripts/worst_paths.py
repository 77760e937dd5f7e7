#!/usr/bin/env python3
"""Print the worst paths of sign-off timing reports, with the clock tree lines left out.

Usage: worst_paths.py REPORT [REPORT ...] [--count N] [--through PATTERN]
"""
import argparse
import re
import sys

CLOCK_CELL = re.compile(r"(clkbuf_|clock_|sram_clock_buffer|clkload|link_fall_inverter|wire\d+/|_pad_|IOPad|\(in\)|/GCLK|slgcp)")


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack is None:
            raise SystemExit("unparsed path without a slack line:\n" + block[:400])
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        yield float(slack.group(1)), start, end, group.group(1) if group else "", block


def data_lines(block):
    arrival = block.split("data arrival time")[0]
    lines = []
    for line in arrival.splitlines():
        if re.search(r"\s[\^v] \S+", line) and not CLOCK_CELL.search(line):
            lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--through", default=None)
    args = parser.parse_args()
    found = []
    for report in args.reports:
        text = open(report).read()
        for slack, start, end, group, block in paths(text):
            if args.through and not re.search(args.through, block):
                continue
            found.append((slack, report, start, end, group, block))
    if not found:
        sys.exit("no path found")
    for slack, report, start, end, group, block in sorted(found, key=lambda item: item[0])[:args.count]:
        print(f"{report}\n  group {group}, slack {slack:+.4f} ns\n  from {start}\n  to   {end}")
        for line in data_lines(block):
            print("  " + line)
        print()


main()
