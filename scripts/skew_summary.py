#!/usr/bin/env python3
"""Clock arrival at each end of the shortest paths into and out of the functional ECO's new flops.

Reads the timing report that the ECO writes (full clock paths, one block a path) and gives, for
each corner, the spread of capture minus launch clock time and the worst hold slack. The capture
time includes the hold uncertainty and the reconvergence pessimism removal, as the report has it.
"""

import re
import sys

PIN = re.compile(r"^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+(\S+)/CLK\s", re.M)


def main():
    text = open(sys.argv[1]).read()
    rows = []
    for block in text.split("Startpoint:")[1:]:
        corner = re.search(r"Corner:\s*(\w+)", block)
        slack = re.search(r"([-\d.]+)\s+slack", block)
        if "data arrival time" not in block or not corner or not slack:
            sys.exit(f"skew_summary: a path of {sys.argv[1]} is not understood")
        launch, capture = block.split("data arrival time", 1)
        launch_pins = PIN.findall(launch)
        capture_pins = PIN.findall(capture)
        if not launch_pins or not capture_pins:
            continue
        rows.append((corner.group(1), block.split()[0], capture_pins[0][1],
                     float(launch_pins[0][0]), float(capture_pins[0][0]), float(slack.group(1))))
    if not rows:
        sys.exit(f"skew_summary: no flop to flop path in {sys.argv[1]}")
    for corner in sorted({row[0] for row in rows}):
        chosen = [row for row in rows if row[0] == corner]
        skews = [row[4] - row[3] for row in chosen]
        worst = min(chosen, key=lambda row: row[5])
        print(f"{corner}: {len(chosen)} paths, capture minus launch clock {min(skews):.1f} to {max(skews):.1f} ps, "
              f"worst hold slack {worst[5]:.1f} ps ({worst[1]} to {worst[2]})")


if __name__ == "__main__":
    main()
