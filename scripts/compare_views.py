#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUPS = [
    ("transport ingress", r"in_(valid|last|ready|data\[\d+\]|peer\[\d+\]|slot\[\d+\])"),
    ("credit return", r"cr_(valid|peer\[\d+\]|count\[\d+\])"),
    ("egress", r"out_(valid|last|ready|data\[\d+\])"),
    ("register ring", r"ring_(in|out)_(valid|data\[\d+\])"),
    ("scan", r"scan_(en|mode|in\[\d+\]|out\[\d+\])"),
    ("core_clk", r"core_clk"),
    ("ring_clk", r"ring_clk"),
]

# figure, the kind in the tables, and whether the worst is the largest value
FIGURES = [
    ("input setup", "setup", True),
    ("input hold", "hold", True),
    ("clock to output, late", "late", True),
    ("clock to output, early", "early", False),
    ("tree latency, early", "tree_early", False),
    ("tree latency, late", "tree_late", True),
]

COLUMNS = ["port", "clock", "kind", "value", "register"]


def read_table(path):
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            sys.exit(f"FAIL views: {path} has no header {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS) or (row[3] != "none" and not re.fullmatch(r"-?\d+(\.\d+)?", row[3])):
                sys.exit(f"FAIL views: {path} line {number} not understood: {row}")
            port, clock, kind, value, register = row
            rows[port, kind] = (None if value == "none" else float(value), clock, register)
    if not rows:
        sys.exit(f"FAIL views: {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description="timing model against the block's own timing")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("block")
    parser.add_argument("model")
    args = parser.parse_args()

    block = read_table(args.block)
    model = read_table(args.model)
    failures = []

    for key in sorted(set(block) ^ set(model)):
        failures.append(f"{key[0]} {key[1]} only in the {'block' if key in block else 'model'} table")

    grouped = set()
    lines = []
    for group, pattern in GROUPS:
        ports = {port for port, _ in block if re.fullmatch(pattern, port)}
        if not ports:
            failures.append(f"no port of the {group} group in {args.block}")
            continue
        grouped |= ports
        untimed = sorted(port for port in ports if (port, "untimed") in block)
        for figure, kind, largest in FIGURES:
            keys = [(port, kind) for port in sorted(ports) if (port, kind) in block and (port, kind) in model]
            if not keys:
                continue
            pairs = []
            for key in keys:
                if (block[key][0] is None) != (model[key][0] is None):
                    failures.append(f"{key[0]} {kind}: block {block[key][0]}, model {model[key][0]}")
                elif block[key][0] is not None:
                    pairs.append((key[0], model[key][0], block[key][0]))
            if not pairs:
                lines.append(f"{group:18} {figure:24} {len(keys):5}  no path in either view")
                continue
            pick = max if largest else min
            worst_model = pick(pairs, key=lambda pair: pair[1])
            worst_block = pick(pairs, key=lambda pair: pair[2])
            port, difference = max(((name, m - b) for name, m, b in pairs), key=lambda item: abs(item[1]))
            verdict = "ok" if abs(difference) <= args.tolerance else "MISS"
            lines.append(f"{group:18} {figure:24} {len(pairs):5} {worst_model[1]:9.2f} {worst_block[2]:9.2f}"
                         f" {difference:+8.2f}  {port:16} {verdict}")
            if verdict != "ok":
                failures.append(f"{group} {figure}: {port} differs by {difference:+.2f} ps")
        if untimed:
            lines.append(f"{group:18} {'no delay in constraints':24} {len(untimed):5}  {' '.join(untimed)}")

    others = sorted({port for port, _ in block} - grouped)
    print(f"views: {args.title}, tolerance {args.tolerance:g} ps")
    print(f"{'group':18} {'figure':24} {'ports':>5} {'model':>9} {'block':>9} {'largest':>8}  {'at port':16} verdict")
    print("\n".join(lines))
    if others:
        print(f"in no group: {' '.join(others)}")
    for failure in failures:
        print(f"FAIL views: {args.title}: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
