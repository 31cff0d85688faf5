"""Macro clock gates of the patched netlist, as a table for the power change.

Each gate of the patched netlist drives one macro clock pin. The table gives the gate, the macro
pin that it drives and the macro's enable pin, whose net must be the gate's enable. The script
fails on any gate or macro clock pin that does not pair up so.
"""

import argparse
import re
import sys

MACROS = {
    "fakeregfile_64x64": {"rclk": "ren_in", "wclk": "wen_in"},
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeram7_256x256": {"clk": "ce_in"},
}
GATE = "ICGx2_ASAP7_75t_L"

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def parse(path):
    text = open(path).read()
    cells = []
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master not in MACROS and master != GATE:
            continue
        pins = dict(connection.findall(body))
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    cells = parse(args.netlist)
    gates = {pins["GCLK"]: (name, pins) for master, name, pins in cells if master == GATE}
    rows = []
    errors = []
    for master, name, pins in cells:
        if master not in MACROS:
            continue
        for clock_pin, enable_pin in MACROS[master].items():
            net = pins[clock_pin]
            if net not in gates:
                errors.append(f"{name}/{clock_pin} is not driven by a gate")
                continue
            gate, gate_pins = gates.pop(net)
            if gate_pins["ENA"] != pins[enable_pin]:
                errors.append(f"{gate} is enabled by {gate_pins['ENA']}, the macro by {pins[enable_pin]}")
            if gate_pins["CLK"] != "core_clk" or gate_pins["SE"] != "scan_en":
                errors.append(f"{gate} takes {gate_pins['CLK']} and {gate_pins['SE']}")
            rows.append((gate, name, clock_pin, enable_pin))

    # gates of the frozen RTL drive registers, not macros, and stay in the dictionary
    if errors or len(rows) != 40:
        sys.exit("power_gates: " + "; ".join(errors or [f"{len(rows)} macro clock pins, 40 expected"]))
    with open(args.table, "w") as table:
        table.write("gate\tmacro\tclock_pin\tenable_pin\n")
        for row in sorted(rows):
            table.write("\t".join(row) + "\n")
    print(f"power_gates: {len(rows)} gates, each on one macro clock pin")


if __name__ == "__main__":
    main()
