#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
POLARITIES = ("true", "inverted")


def read_masters(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    masters = {}
    for master, name in INSTANCE.findall(text):
        if master not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[name.lstrip("\\")] = master
    return masters


class ListingError(Exception):
    pass


def read_listing(path, chain_count):
    chains = []
    header = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("design", "database") and len(words) == 2 and not chains:
                header[words[0]] = words[1]
            elif words[0] == "chain" and len(words) == 8:
                chain, scan_in, scan_out, clock, edge, length, polarity = words[1:]
                index = len(chains)
                if chain != str(index) or scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
                    raise ListingError(f"line {number}: chain {index} expected, found {' '.join(words[1:4])}")
                if edge != "rising" or polarity not in POLARITIES or not length.isdigit():
                    raise ListingError(f"line {number}: edge, length or polarity not understood")
                chains.append({"clock": clock, "length": int(length), "inverted": POLARITIES.index(polarity),
                               "flops": []})
            elif words[0].isdigit() and len(words) == 3 and chains and words[2] in POLARITIES:
                flops = chains[-1]["flops"]
                if int(words[0]) != len(flops):
                    raise ListingError(f"line {number}: position {len(flops)} expected, found {words[0]}")
                flops.append((words[1], POLARITIES.index(words[2])))
            else:
                raise ListingError(f"line {number}: not understood: {line.strip()[:80]}")
    for key in ("design", "database"):
        if key not in header:
            raise ListingError(f"no {key} line")
    if len(chains) != chain_count:
        raise ListingError(f"{len(chains)} chains listed, {chain_count} expected")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise ListingError(f"chain {index}: length {chain['length']}, {len(chain['flops'])} flops listed")
    return header, chains


# The task returns the bit that entered at scan_in, as read at each flop's QN. Escaped names
# end in a space before the pin.
def write_include(path, chains):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(len(chain["flops"])) for chain in chains),
        "localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(chain["inverted"]) for chain in chains),
        "",
        "task automatic read_chains(output logic [LONGEST-1:0] shifted [CHAINS]);",
        "  for (int chain = 0; chain < CHAINS; chain++) shifted[chain] = 'x;",
    ]
    for index, chain in enumerate(chains):
        for position, (name, inverted) in enumerate(chain["flops"]):
            # QN holds the complement of the stored bit
            operator = "" if inverted else "~"
            lines.append(f"  shifted[{index}][{position}] = {operator}dut.\\{name} .QN;")
    lines.append("endtask")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the listed chains")
    parser.add_argument("listing", help="scan chain listing written from the database")
    parser.add_argument("netlist", help="netlist written from the same database")
    args = parser.parse_args()

    try:
        header, chains = read_listing(args.listing, args.chains)
    except (OSError, ListingError) as error:
        print(f"FAIL scan listing: {args.listing}: {error}")
        sys.exit(1)
    masters = read_masters(args.netlist)
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    plain_flops = sum(1 for master in masters.values() if PLAIN_FLOP.match(master))

    # every scan flop of the netlist listed exactly once
    faults = []
    seen = {}
    for index, chain in enumerate(chains):
        for position, (name, _) in enumerate(chain["flops"]):
            if name in seen:
                faults.append(f"chain {index}: {name} at position {position} also listed on chain {seen[name]}")
            seen[name] = index
            if name not in scan_flops:
                kind = f"a {masters[name]}" if name in masters else "not"
                faults.append(f"chain {index}: {name} at position {position} is {kind} in the netlist")
        print(f"chain {index}: {len(chain['flops'])} flops on {chain['clock']}, "
              f"{POLARITIES[chain['inverted']]} at scan_out")
    missing = scan_flops - set(seen)
    if missing:
        faults.append(f"{len(missing)} scan flops of the netlist not listed, such as {sorted(missing)[0]}")
    print(f"listed: {len(seen)} flops on {len(chains)} chains from {header['database']}, "
          f"{len(scan_flops)} scan flops and {plain_flops} plain flops in the netlist")

    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL scan listing: {len(faults)} faults against {args.netlist}")
        sys.exit(1)
    write_include(args.include, chains)
    print(f"PASS scan listing: {len(seen)} flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
