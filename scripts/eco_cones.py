"""Logic patch of a functional ECO, from the frozen and the patched synthesized netlists.

Both netlists are simulated on the same random register contents, macro outputs and inputs, with
registers, macros and ports matched by name. An endpoint (register or clock gate input, macro
input or output port) whose function differs, or that only the patched netlist has, is changed.
The fan-in cone of each changed endpoint is copied from the patched netlist down to nets whose
simulated values equal those of a frozen net that the routed database still drives. The result
is a Tcl file of cells, nets and reconnections for the layout tool, and a report.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 256
RARE = 0.02
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
STATE = re.compile(r"^(DFFHQN|SDFH|ICG)")
REPEATER = re.compile(r"^BUF")


# Liberty: output functions of each cell

def read_liberty(paths):
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            ins = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    ins.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    if function:
                        pins[pin.group(1)] = function.group(1)
            functions[name] = pins
            inputs[name] = ins
    return functions, inputs


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return compile(expression.strip(), text, "eval")


# structural netlist, one module, bit-blasted

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        header = text[text.index("module"):]
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
            for name in (part.strip() for part in names.split(",")):
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(header):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\")
            self.cells[name] = (master, pins)


class Simulation:
    def __init__(self, netlist, functions, inputs, seed):
        self.netlist = netlist
        self.functions = functions
        self.lib_inputs = inputs
        self.seed = seed
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            outs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outs or (not outs and self.is_macro_output(pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_macro_output(pin):
        return pin.startswith(("rd_out", "rdata_out"))

    def random(self, key):
        digest = hashlib.sha256(repr((self.seed, key)).encode()).digest()
        generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
        return generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) ^ \
            (generator.integers(0, 2, size=WORDS, dtype=np.uint64) << np.uint64(63))

    def run(self):
        ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        for port in self.netlist.inputs:
            self.values[port] = self.random(("port", port))
        compiled = {}
        pending = {}
        order = []
        for name, (master, pins) in self.netlist.cells.items():
            base = CELL_SUFFIX.sub("", master)
            if not self.functions.get(master) or STATE.match(base):
                # cut points: registers, clock gates and macros
                for pin, net in pins.items():
                    if net in self.driver and self.driver[net] == (name, pin):
                        state = self.random(("state", name, pin if not base.startswith(("DFFHQN", "SDFH")) else "Q"))
                        self.values[net] = ~state if pin == "QN" else state
                continue
            pending[name] = sum(1 for pin in self.lib_inputs[master] if pin in pins)
            order.append(name)
        # gates in topological order
        ready = [name for name in order if all(
            pins.get(pin) in self.values or pins.get(pin) is None
            for pins in [self.netlist.cells[name][1]] for pin in self.lib_inputs[self.netlist.cells[name][0]])]
        done = set()
        stack = list(ready)
        waiting = defaultdict(list)
        for name in order:
            master, pins = self.netlist.cells[name]
            for pin in self.lib_inputs[master]:
                net = pins.get(pin)
                if net is not None and net not in self.values:
                    waiting[net].append(name)
        missing = {name: sum(1 for pin in self.lib_inputs[self.netlist.cells[name][0]]
                             if self.netlist.cells[name][1].get(pin) is not None
                             and self.netlist.cells[name][1][pin] not in self.values) for name in order}
        stack = [name for name in order if missing[name] == 0]
        while stack:
            name = stack.pop()
            if name in done:
                continue
            done.add(name)
            master, pins = self.netlist.cells[name]
            scope = {"ONES": ones, "ZEROS": zeros}
            for pin in self.lib_inputs[master]:
                net = pins.get(pin)
                scope[pin] = self.values[net] if net is not None else zeros
            for pin, function in self.functions[master].items():
                net = pins.get(pin)
                if net is None:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                self.values[net] = np.asarray(eval(compiled[key], {}, scope), dtype=np.uint64)
                for load in waiting.pop(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        stack.append(load)
        left = [name for name in order if name not in done]
        if left:
            sys.exit(f"eco_cones: {len(left)} gates not evaluated, a loop or an unknown input ({left[:3]})")

    def endpoints(self):
        """Each endpoint's input nets, by a name that both netlists share."""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            base = CELL_SUFFIX.sub("", master)
            if base.startswith(("DFFHQN", "SDFH")):
                found[(name, "D")] = pins.get("D")
            elif base.startswith("ICG"):
                for pin in ("ENA", "SE"):
                    found[(name, pin)] = pins.get(pin)
            elif not self.functions.get(master):
                for pin, net in pins.items():
                    if not self.is_macro_output(pin):
                        found[(name, pin)] = net
        for port in self.netlist.outputs:
            found[("PORT", port)] = port
        return found


def signature(value):
    return value.tobytes()


def density(value):
    return float(np.unpackbits(value.view(np.uint8)).mean())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="summary", help="prefix of new cell and net names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions, inputs = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)
    routed = Netlist(arguments.routed)

    frozen_sim = Simulation(frozen, functions, inputs, arguments.seed)
    patched_sim = Simulation(patched, functions, inputs, arguments.seed)
    frozen_sim.run()
    patched_sim.run()

    # changed endpoints
    frozen_ends = frozen_sim.endpoints()
    patched_ends = patched_sim.endpoints()
    changed = []
    new_registers = []
    for key, net in sorted(patched_ends.items()):
        if key not in frozen_ends:
            if key[0] not in frozen.cells and key[0] != "PORT":
                if key[0] not in [name for name, _ in new_registers]:
                    new_registers.append((key[0], patched.cells[key[0]][0]))
            changed.append(key)
            continue
        old = frozen_sim.values.get(frozen_ends[key])
        new = patched_sim.values.get(net)
        if old is None or new is None or signature(old) != signature(new):
            changed.append(key)
    removed_ends = sorted(key for key in frozen_ends if key not in patched_ends)
    if removed_ends:
        sys.exit(f"eco_cones: endpoints only the frozen netlist has, not handled: {removed_ends[:5]}")

    # frozen nets that the routed database still drives, by simulated value
    available = {}
    for net, value in frozen_sim.values.items():
        if net in frozen.inputs:
            reference = ("port", net)
        elif net in frozen_sim.driver:
            cell, pin = frozen_sim.driver[net]
            master = frozen.cells[cell][0]
            if cell not in routed.cells:
                continue
            reference = ("cell", cell, "QN" if pin == "QN" else pin)
        else:
            continue
        share = density(value)
        if share < RARE or share > 1 - RARE:
            continue
        key = signature(value)
        # registers and ports first, then the earliest gate
        if key not in available or reference[0] == "port" or STATE.match(frozen.cells.get(reference[1], ("",))[0]):
            available[key] = reference

    # cones copied from the patched netlist
    copied = {}
    new_nets = {}
    reused = {}
    register_names = {name for name, _ in new_registers}

    def net_reference(net):
        if net in patched.inputs:
            return ("port", net)
        driver = patched_sim.driver.get(net)
        if driver and driver[0] in register_names:
            new_nets.setdefault(net, f"{arguments.prefix}_net_{len(new_nets)}")
            return ("new", new_nets[net])
        value = patched_sim.values.get(net)
        if value is not None:
            match = available.get(signature(value))
            if match is not None:
                reused[net] = match
                return match
        if driver is None:
            sys.exit(f"eco_cones: net {net} has no driver and no frozen match")
        cell, pin = driver
        master = patched.cells[cell][0]
        if not functions.get(master) or STATE.match(CELL_SUFFIX.sub("", master)):
            sys.exit(f"eco_cones: net {net} comes from {cell}, which the frozen netlist cannot give")
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
            copied[cell] = master
            for input_pin in inputs[master]:
                if input_pin in patched.cells[cell][1]:
                    net_reference(patched.cells[cell][1][input_pin])
        return ("new", new_nets[net])

    connections = []
    for key in changed:
        name, pin = key
        if name == "PORT":
            sys.exit(f"eco_cones: output port {pin} changed, not handled")
        net = patched_ends[key]
        connections.append((name, pin, net_reference(net)))
    for name, master in new_registers:
        for pin, net in patched.cells[name][1].items():
            if pin in inputs.get(master, []) and pin != "CLK":
                net_reference(net)
            elif pin == "QN":
                new_nets.setdefault(net, f"{arguments.prefix}_net_{len(new_nets)}")

    def tcl_list(reference):
        return "{" + " ".join("{" + part + "}" for part in reference) + "}"

    def tcl_reference(net):
        if net in new_nets:
            return tcl_list(("new", new_nets[net]))
        return tcl_list(net_reference(net))

    with open(arguments.tcl, "w") as file:
        file.write(f"# generated by scripts/eco_cones.py from {arguments.frozen} and {arguments.patched}\n")
        file.write("set eco_cells {\n")
        for cell, master in sorted(copied.items()):
            pins = patched.cells[cell][1]
            terms = " ".join(f"{pin} {tcl_reference(net)}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{arguments.prefix}_{cell.strip('_')} {master} {{{terms}}}}}\n")
        file.write("}\nset eco_registers {\n")
        for name, master in new_registers:
            pins = patched.cells[name][1]
            terms = " ".join(f"{pin} {tcl_reference(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
            file.write(f"  {{{{{name}}} {master} {{{terms}}}}}\n")
        file.write("}\nset eco_reconnect {\n")
        for name, pin, reference in connections:
            if name in register_names:
                continue
            file.write(f"  {{{{{name}}} {pin} {tcl_list(reference)}}}\n")
        file.write("}\n")

    lines = [
        f"frozen netlist {arguments.frozen}: {len(frozen.cells)} cells",
        f"patched netlist {arguments.patched}: {len(patched.cells)} cells",
        f"simulation: {WORDS * 64} random patterns, nets rarer than {RARE:.0%} either way never reused",
        f"changed endpoints: {len(changed)} ({len(changed) - sum(1 for name, _ in changed if name in register_names)} "
        f"of frozen cells, {sum(1 for name, _ in changed if name in register_names)} of new registers)",
        f"new registers: {len(new_registers)}",
        f"cells copied from the patched netlist: {len(copied)}",
        f"patched nets taken from the frozen netlist: {len(reused)}",
    ]
    by_master = defaultdict(int)
    for master in copied.values():
        by_master[CELL_SUFFIX.sub("", master)] += 1
    lines.append("copied cells by kind: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    groups = defaultdict(int)
    for name, pin in changed:
        groups[re.sub(r"\[\d+\]", "[*]", name) + "/" + pin] += 1
    lines.append("changed endpoints by register:")
    lines.extend(f"  {group}: {count}" for group, count in sorted(groups.items()))
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


if __name__ == "__main__":
    main()
