#!/usr/bin/env python3
"""Bin a global router's congestion report by area.

Reads the report that global_route -congestion_report_file writes and prints
the overflow of upright and of horizontal edges in bins of 200 x 100 um,
then the units whose nets cross the overflowing edges most often. A report
with markers that cannot be read is an error, not an empty map.
"""

import collections
import re
import sys

MARKER = re.compile(
    r"violation type: (\w+) congestion\s*\n\s*srcs:[ \t]*(.*?)\n.*?overflow:(\d+)\s*\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main(path, bin_x=200.0, bin_y=100.0):
    text = open(path).read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"congestion_map: read {len(markers)} of {text.count('violation type:')} markers in {path}")
    print(f"{len(markers)} overflowing edges in {path}")
    units = collections.Counter()
    for direction in ("Vertical", "Horizontal"):
        bins = collections.Counter()
        for kind, sources, overflow, x0, y0, _, _ in markers:
            if kind == direction:
                bins[(int(float(x0) // bin_x), int(float(y0) // bin_y))] += int(overflow)
        print(f"{direction} overflow {sum(bins.values())}")
        if not bins:
            continue
        columns = range(max(x for x, _ in bins) + 1)
        print("  y \\ x " + "".join(f"{x * bin_x:6.0f}" for x in columns))
        for y in range(max(y for _, y in bins), -1, -1):
            print(f"{y * bin_y:7.0f} " + "".join(f"{bins[(x, y)]:6d}" for x in columns))
    for _, sources, *_ in markers:
        for source in sources.split():
            name = source.split(":", 1)[1]
            units[name.split(".")[0] if "." in name else "top level"] += 1
    print("nets on overflowing edges by unit:", ", ".join(f"{u} {n}" for u, n in units.most_common(8)))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_map.py REPORT")
    main(sys.argv[1])
