"""Mask list of a metal-only change: the GDS layers that differ between two revisions.

The layouts are compared by a hierarchical XOR. Every layer that differs must be a routing metal or
via layer (M2 to M9, V1 to V9), named as in the kit's layer properties, or the change touches the
base layers.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$")
# V0 and M1 are drawn inside the cells (M1 also holds the rails' followpins), so they are base
# layers. The router starts at M2 and V1.
ROUTING = re.compile(r"^(M[2-9]|V[1-9])$")


def layer_names(properties):
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", properties.read_text(), re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>", block)
        source = re.search(r"<source>(\d+/\d+)@\d+</source>", block)
        if name and source:
            names[source.group(1)] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("--layers", type=Path, required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--keep", nargs="*", default=[], help="metal or via layers that must not differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    if not names:
        sys.exit(f"mask layers: no layer names in {arguments.layers}")
    for path in (arguments.start, arguments.changed):
        if not path.is_file():
            sys.exit(f"mask layers: no layout {path}")

    result = subprocess.run(["strmxor", "-u", "-l", "-n", str(arguments.threads), str(arguments.start),
                             str(arguments.changed)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    identical = result.returncode == 0 and re.search(r"^No differences found\s*$", output, re.M)
    if identical:
        output += "\nResult summary\n"
    if "Result summary" not in output:
        sys.exit(f"mask layers: the XOR gave no summary (exit {result.returncode})\n{output[-2000:]}")

    differing = []
    table = output.split("Result summary", 1)[1]
    for line in table.splitlines():
        match = ROW.match(line)
        if match:
            layer, datatype, hierarchical, flat = match.groups()
            differing.append((f"{layer}/{datatype}", int(flat)))
        elif re.match(r"^\s*\d+/\d+", line):
            sys.exit(f"mask layers: cannot read the XOR line '{line.strip()}'")
    if result.returncode != 0 and not differing:
        sys.exit(f"mask layers: the XOR failed (exit {result.returncode}) with no differing layer\n{output[-2000:]}")

    lines = [f"# layers that differ between {arguments.start.name} and {arguments.changed.name}",
             "layer\tname\tdifferences\tkind"]
    faults = []
    for source, count in differing:
        name = names.get(source)
        if name is None:
            kind = "unknown"
            faults.append(f"{source} is not a layer of the kit")
        elif name.split()[0] in arguments.keep:
            kind = "kept"
            faults.append(f"{source} ({name}) differs in {count} places")
        elif ROUTING.match(name.split()[0]):
            kind = "metal or via"
        else:
            kind = "base"
            faults.append(f"{source} ({name}) differs in {count} places")
        lines.append(f"{source}\t{name or '-'}\t{count}\t{kind}")
    masks = sorted({names[source].split()[0] for source, count in differing
                    if names.get(source) and ROUTING.match(names[source].split()[0])},
                   key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    lines.append(f"masks: {' '.join(masks) if masks else 'none'}")
    lines.append(f"base and kept layers: {'differ' if faults else 'equal'}")
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit("mask layers: not a metal-only change: " + "; ".join(faults))


if __name__ == "__main__":
    main()
