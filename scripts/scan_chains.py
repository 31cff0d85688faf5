#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    loads = defaultdict(list)
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{") or not net:
                continue
            pins[pin] = net_name(net)
            loads[pins[pin]].append((name, pin))
        cells[name] = (master, pins)
    for port, net in aliases.items():
        loads[net].append(("PORT", port))
    return cells, loads


# Next stop along a chain from a net: a scan input or the chain's scan output, through repeaters.
def next_stops(net, cells, loads, inversions, port, seen):
    stops = []
    if net == port:
        stops.append(("PORT", inversions))
    for name, pin in loads.get(net, []):
        if name == "PORT":
            if pin == port:
                stops.append(("PORT", inversions))
            continue
        master, pins = cells[name]
        if pin == "SI" and SCAN_FLOP.match(master):
            stops.append((name, inversions))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and name not in seen:
            seen.add(name)
            out = pins.get("Y")
            if out:
                extra = 1 if INVERTER.match(master) else 0
                stops.extend(next_stops(out, cells, loads, inversions + extra, port, seen))
    return stops


def trace(chain, cells, loads, limit):
    port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    net = port_in
    flops = []
    inversions = 0
    while len(flops) <= limit:
        stops = next_stops(net, cells, loads, 0, port_out, set())
        if len(stops) != 1:
            where = flops[-1] if flops else port_in
            names = ", ".join(stop for stop, _ in stops[:4]) or "nothing"
            return flops, inversions, f"after {where} the chain reaches {len(stops)} stops ({names})"
        stop, extra = stops[0]
        inversions += extra
        if stop == "PORT":
            return flops, inversions, None
        master, pins = cells[stop]
        flops.append(stop)
        # every kit scan flop drives QN, so each one inverts
        inversions += 1
        net = pins.get("QN")
        if net is None:
            return flops, inversions, f"{stop} drives nothing"
    return flops, inversions, "a loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the traced chains")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    plain_flops = sorted(name for name, (master, _) in cells.items() if PLAIN_FLOP.match(master))
    lengths, inverted, faults = [], [], []
    chained = set()
    for chain in range(args.chains):
        flops, inversions, fault = trace(chain, cells, loads, len(scan_flops))
        if fault:
            faults.append(f"chain {chain}: {fault}")
        repeated = chained.intersection(flops)
        if repeated:
            faults.append(f"chain {chain}: {len(repeated)} flops already on another chain")
        chained.update(flops)
        lengths.append(len(flops))
        inverted.append(inversions % 2)
        print(f"chain {chain}: {len(flops)} flops, {inversions - len(flops)} inverters, "
              f"{'inverted' if inversions % 2 else 'true'} at scan_out")
    missing = scan_flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    print(f"traced: {len(chained)} of {len(scan_flops)} scan flops on {args.chains} chains, "
          f"{len(plain_flops)} plain flops left out")

    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
        include.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        include.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(map(str, inverted)))
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL scan trace: {len(faults)} faults, {len(chained)} of {len(scan_flops)} flops chained")
        sys.exit(1)
    print(f"PASS scan trace: {len(chained)} flops on {args.chains} chains")


if __name__ == "__main__":
    main()
