#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILISATION = 0.54
ASPECT = 1.6
HALO_UM = 2.0
VALUE_CHANNEL_UM = 10.0
BANK_CHANNEL_UM = 12.0
KEY_CHANNEL_UM = 8.0
WEST_BAND_UM = 25.0
CORE_CHAINS = 16

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x256.lef",
]

VALUE_MACRO = "fakeram_256x128"
WIDE_VALUE_MACRO = "fakeram7_256x256"
KEY_MACRO = "fakeregfile_64x64"
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    if not statement.startswith("-"):
        return
    words = statement.split()
    name = unescape(words[1])
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        # a routed DEF follows the members with the wiring, whose points look alike
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][name] = [(unescape(instance), pin) for instance, pin in members]
    elif section == "SPECIALNETS":
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) ([^N]*)", statement):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
            design["special"].append((layer, int(width), points))


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[?:+]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_peers(path):
    with open(path) as package:
        found = re.search(r"localparam\s+int\s+PEERS\s*=\s*(\d+)\s*;", package.read())
    if found is None:
        sys.exit(f"check_floorplan: no PEERS in {path}")
    return int(found.group(1))


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def check_settings(check, settings, utilisation):
    check.expect(abs(float(settings.get("CORE_UTILIZATION_TARGET", "0")) - utilisation) < 1e-6,
                 f"settings: CORE_UTILIZATION_TARGET is {settings.get('CORE_UTILIZATION_TARGET')}, not {utilisation}")
    check.expect(abs(float(settings.get("CORE_ASPECT", "0")) - ASPECT) < 1e-6,
                 f"settings: CORE_ASPECT is {settings.get('CORE_ASPECT')}, not {ASPECT}")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        number = layer_number(settings.get(key))
        check.expect(number is not None and 1 <= number <= 7, f"settings: {key} is {settings.get(key)}, outside M1 to M7")
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        check.expect(float(settings.get(key, "0")) >= HALO_UM, f"settings: {key} under {HALO_UM} um")
    dont_use = settings.get("DONT_USE_CELLS", "")
    check.expect("DFFHQx4*" in dont_use.split(), "settings: DFFHQx4 is not barred, and it has no scan twin")
    check.expect("scan" in settings.get("POST_FLOORPLAN_TCL", ""), "settings: no scan swap after the floorplan")
    check.expect("scan" in settings.get("POST_GLOBAL_PLACE_SKIP_IO_TCL", ""), "settings: no scan stitch after placement")


def core_box(design):
    lows_x, lows_y, highs_x, highs_y = [], [], [], []
    for x, y, count, step in design["rows"]:
        lows_x.append(x)
        lows_y.append(y)
        highs_x.append(x + count * step)
        highs_y.append(y)
    row_height = 270
    return min(lows_x), min(lows_y), max(highs_x), max(highs_y) + row_height


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_utilisation(check, design, masters, utilisation, routed_area=None):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if not check.expect(master is not None, f"cells: no LEF for {component['master']}"):
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    value = area / (width * height)
    print(f"core {width:.3f} x {height:.3f} um (aspect {width / height:.3f}), utilisation {value:.4f}")
    if routed_area:
        # the frozen outline holds the routed base's area at the target, and the placed design,
        # which the clock tree and repair still grow, stays at or under it
        core_area = width * height
        check.expect(abs(routed_area / core_area - utilisation) <= 0.005,
                     f"utilisation: routed area {routed_area:.0f} um2 fills {routed_area / core_area:.4f} of the core, not {utilisation}")
        check.expect(utilisation - 0.06 <= value <= utilisation + 0.02,
                     f"utilisation: placed {value:.4f}, outside {utilisation - 0.06:.2f} to {utilisation + 0.02:.2f}")
    else:
        check.expect(abs(value - utilisation) <= 0.02,
                     f"utilisation: {value:.4f}, outside {utilisation} +- 0.02")
    check.expect(abs(width / height - ASPECT) <= 0.02, f"outline: aspect {width / height:.3f}, not {ASPECT}")


def macros_of(design, master):
    found = [(name, component) for name, component in design["components"].items() if component["master"] == master]
    return sorted(found, key=lambda item: item[1]["x"])


def check_row(check, label, macros, masters, dbu, channel, pair_gap):
    orients = [component["orient"] for _, component in macros]
    check.expect(orients == ["FN", "N"] * (len(macros) // 2),
                 f"macros: {label} orientations {orients}, not MY and R0 in turn")
    boxes = [component_box(component, masters, dbu) for _, component in macros]
    for index in range(0, len(boxes) - 1):
        space = (boxes[index + 1][0] - boxes[index][2]) / dbu
        if index % 2 == 0:
            check.expect(abs(space - channel) <= 0.06,
                         f"macros: {label} pair {index // 2} channel {space:.3f} um, not {channel}")
        else:
            check.expect(pair_gap(space), f"macros: {label} space {space:.3f} um between pairs {index // 2} and {index // 2 + 1}")
    return boxes


def check_macros(check, design, masters, peers):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    values = macros_of(design, VALUE_MACRO)
    wide_values = macros_of(design, WIDE_VALUE_MACRO)
    keys = macros_of(design, KEY_MACRO)
    if wide_values and not values:
        values = wide_values
        check.expect(len(values) == 4, f"macros: {len(values)} wide value macros, not 4")
    else:
        check.expect(len(values) == 8 and not wide_values,
                     f"macros: {len(values)} value macros and {len(wide_values)} wide ones, not 8 and 0")
    check.expect(len(keys) == peers, f"macros: {len(keys)} key queues, not {peers}")
    for name, component in values + keys:
        check.expect(component["status"] == "FIXED", f"macros: {name} is {component['status']}, not fixed")
        check.expect(component["x"] % 54 == 0 and component["y"] % 270 == 0, f"macros: {name} off the placement grid")
        box = component_box(component, masters, dbu)
        check.expect(box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1, f"macros: {name} outside the core")
    boxes = None
    if len(values) == 8:
        boxes = check_row(check, "value row", values, masters, dbu, VALUE_CHANNEL_UM, lambda space: 0.024 <= space <= 0.09)
    elif len(values) == 4 and values[0][1]["master"] == WIDE_VALUE_MACRO:
        # one macro a bank, pins west, each with its own channel on that side
        orients = [component["orient"] for _, component in values]
        check.expect(orients == ["N"] * 4, f"macros: wide value row orientations {orients}, not R0")
        boxes = [component_box(component, masters, dbu) for _, component in values]
        for index in range(3):
            space = (boxes[index + 1][0] - boxes[index][2]) / dbu
            check.expect(abs(space - BANK_CHANNEL_UM) <= 0.06,
                         f"macros: wide value row channel {index} is {space:.3f} um, not {BANK_CHANNEL_UM}")
    if boxes:
        check.expect(all(box[1] == y0 for box in boxes), "macros: value row not on the south edge of the core")
        start = (boxes[0][0] - x0) / dbu
        check.expect(abs(start - WEST_BAND_UM) <= 1.0, f"macros: value row starts {start:.2f} um from the west edge")
    if len(keys) == peers:
        boxes = check_row(check, "key row", keys, masters, dbu, KEY_CHANNEL_UM, lambda space: space >= 3.0)
        check.expect(all(0 <= (y1 - box[3]) / dbu <= 2.16 for box in boxes), "macros: key row not on the north edge of the core")
    return values + keys


def check_keepouts(check, design, masters, macros):
    dbu = design["dbu"]
    halo = round(HALO_UM * dbu)
    boxes = [component_box(component, masters, dbu) for _, component in macros]
    crowded = 0
    for x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + 270)
        for box in boxes:
            if row[0] < box[2] + halo and row[2] > box[0] - halo and row[1] < box[3] + halo and row[3] > box[1] - halo:
                crowded += 1
    check.expect(crowded == 0, f"keep-outs: {crowded} rows within {HALO_UM} um of a macro")
    # Global placement still lets cells overlap, so cells are held to the keep-outs only once every
    # cell sits on a row site.
    row_heights = {y for x, y, count, step in design["rows"]}
    cells = [component for component in design["components"].values()
             if component["master"] not in (VALUE_MACRO, WIDE_VALUE_MACRO, KEY_MACRO) and component["x"] is not None]
    legal = all(component["y"] in row_heights and component["x"] % 54 == 0 for component in cells)
    inside = 0
    for component in cells:
        box = component_box(component, masters, dbu)
        if any(box[0] < macro[2] + halo and box[2] > macro[0] - halo and box[1] < macro[3] + halo
               and box[3] > macro[1] - halo for macro in boxes):
            inside += 1
    if legal:
        check.expect(inside == 0, f"keep-outs: {inside} cells within {HALO_UM} um of a macro")
    else:
        print(f"note: not legalised yet, so only rows are held to the keep-outs ({inside} cells overlap them)")


def expected_side(name):
    if name.startswith(("in_", "cr_")):
        return "west"
    if name.startswith("out_"):
        return "east"
    if name.startswith(("ring_", "scan_")) or name in ("core_clk", "core_rst_n"):
        return "north"
    return None


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def check_pins(check, design):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    tolerance = dbu
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(layer_number(pin["layer"]) in (8, 9) or pin["layer"] is None,
                         f"pins: supply pin {name} on {pin['layer']}")
            continue
        check.expect(layer_number(pin["layer"]) is not None and layer_number(pin["layer"]) <= 7,
                     f"pins: {name} on {pin['layer']}, above M7")
        if pin["x"] is None:
            check.expect(False, f"pins: {name} is not placed")
            continue
        if abs(pin["x"] - die_x0) <= tolerance:
            side = "west"
        elif abs(pin["x"] - die_x1) <= tolerance:
            side = "east"
        elif abs(pin["y"] - die_y1) <= tolerance:
            side = "north"
        elif abs(pin["y"] - die_y0) <= tolerance:
            side = "south"
        else:
            side = "inside"
        sides[name] = side
        wanted = expected_side(name)
        check.expect(wanted is not None, f"pins: {name} belongs to no interface")
        check.expect(side == wanted, f"pins: {name} on the {side} edge, not the {wanted}")

    def falling(names, label):
        heights = [design["pins"][name]["y"] for name in names if name in design["pins"]]
        check.expect(len(heights) == len(names) and all(a > b for a, b in zip(heights, heights[1:])),
                     f"pins: {label} not in order from the top down")

    falling([f"in_data[{bit}]" for bit in range(32, 288)], "ingress values")
    falling([f"out_data[{bit}]" for bit in range(0, 288)], "egress index and lanes")
    lowest_control = min(design["pins"][name]["y"] for name in design["pins"]
                         if name.startswith(("in_peer", "in_slot", "in_valid", "in_last", "in_ready", "cr_"))
                         or name in [f"in_data[{bit}]" for bit in range(32)])
    check.expect(lowest_control > design["pins"]["in_data[32]"]["y"], "pins: a control pin lies among the value pins")


def check_special(check, design):
    dbu = design["dbu"]
    for layer, width, points in design["special"]:
        number = layer_number(layer)
        if number != 7:
            continue
        coordinates = [(int(x), int(y)) for x, y in points if x != "*" and y != "*"]
        if len(coordinates) >= 2:
            length = max(abs(coordinates[0][0] - coordinates[1][0]), abs(coordinates[0][1] - coordinates[1][1]))
            check.expect(length <= 2 * dbu, f"grid: an M7 supply wire of {length / dbu:.2f} um, where M7 holds only via stacks")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, members in design["nets"].items():
            for instance, pin in members:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def is_output(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin) == "OUTPUT"

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN" or self.is_output(instance, pin):
                return instance, pin
        return None

    def through_repeaters(self, net, wanted):
        return [(instance, pin) for instance, pin, _ in self.counting_inversions(net, wanted)]

    def counting_inversions(self, net, wanted, inversions=0):
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                if wanted(instance, pin):
                    found.append((instance, pin, inversions))
                continue
            if self.is_output(instance, pin):
                continue
            master = self.master(instance)
            if REPEATER.match(master):
                out = self.net_of.get((instance, "Y"))
                if out:
                    found.extend(self.counting_inversions(out, wanted, inversions + bool(INVERTER.match(master))))
            elif wanted(instance, pin):
                found.append((instance, pin, inversions))
        return found

    def clock_port(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return pin
            master = self.master(cell)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((cell, "CLK"))
            elif REPEATER.match(master):
                net = self.net_of.get((cell, "A"))
            else:
                return None
        return None

    def data_source(self, instance):
        net = self.net_of.get((instance, "D"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if REPEATER.match(self.master(driver[0])):
                net = self.net_of.get((driver[0], "A"))
            else:
                return driver
        return None


def read_intent(path):
    chains = {}
    chain = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chain = int(words[1])
                chains[chain] = []
            elif chain is not None and len(words) == 1:
                chains[chain].append(words[0])
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    return chains


def check_intent(check, intent, orders):
    check.expect(sorted(intent) == sorted(orders),
                 f"scan: chains {sorted(orders)} in the layout, {sorted(intent)} in the intended order")
    for chain in sorted(set(intent) & set(orders)):
        wanted, found = intent[chain], orders[chain]
        position = next((index for index, (a, b) in enumerate(zip(wanted, found)) if a != b), None)
        if position is None and len(wanted) != len(found):
            position = min(len(wanted), len(found))
        check.expect(position is None,
                     f"scan: chain {chain} leaves the intended order at position {position} "
                     f"({found[position] if position is not None and position < len(found) else 'end'} where "
                     f"{wanted[position] if position is not None and position < len(wanted) else 'end'} is meant)")
    print(f"scan: {len(orders)} chains compared with the intended order")


def check_scan(check, design, masters, intent=None, spread=1):
    netlist = Netlist(design, masters)
    components = design["components"]
    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    plain_flops = {name for name, component in components.items() if PLAIN_FLOP.match(component["master"])}

    # plain flops are the reset synchronisers alone, three behind each reset pin
    synchronisers = set()
    for port in ("core_rst_n", "ring_rst_n"):
        stage = [cell for cell, pin in netlist.through_repeaters(port, lambda cell, pin: pin == "D")]
        for _ in range(3):
            if len(stage) != 1:
                break
            synchronisers.add(stage[0])
            out = netlist.net_of.get((stage[0], "QN"))
            stage = [cell for cell, pin in netlist.through_repeaters(out, lambda cell, pin: pin == "D")] if out else []
    check.expect(len(synchronisers) == 6, f"scan: {len(synchronisers)} reset synchroniser flops found, not 6")
    check.expect(plain_flops == synchronisers,
                 f"scan: {len(plain_flops - synchronisers)} flops outside the chains besides the reset synchronisers")

    # Every scan flop inverts, and the repeaters on a chain come in pairs, so a chain inverts
    # exactly when its length is odd.
    seen = set()
    lengths = {}
    orders = {}
    inverted = []
    for chain in range(CORE_CHAINS + 1):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((net for net, members in design["nets"].items() if ("PIN", scan_in) in members), None)
        if not check.expect(net is not None, f"scan: {scan_in} drives nothing"):
            continue
        flops = []
        inversions = 0
        while True:
            loads = netlist.counting_inversions(net, lambda cell, pin: pin == "SI" or (cell == "PIN" and pin == scan_out))
            ends = [load for load in loads if load[:2] == ("PIN", scan_out)]
            if ends:
                inversions += ends[0][2]
                break
            if not check.expect(len(loads) == 1, f"scan: chain {chain} splits or stops after {len(flops)} flops"):
                break
            flop = loads[0][0]
            inversions += loads[0][2]
            if not check.expect(flop not in seen, f"scan: {flop} lies in two chains or a loop"):
                break
            seen.add(flop)
            flops.append(flop)
            net = netlist.net_of.get((flop, "QN"))
            if not check.expect(net is not None, f"scan: {flop} output drives nothing"):
                break
        lengths[chain] = len(flops)
        orders[chain] = [unescape(flop) for flop in flops]
        check.expect(inversions % 2 == 0, f"scan: chain {chain} passes {inversions} inverters besides its flops")
        if (len(flops) + inversions) % 2:
            inverted.append(chain)
        clocks = {netlist.clock_port(flop) for flop in flops}
        wanted = "ring_clk" if chain == CORE_CHAINS else "core_clk"
        check.expect(clocks == {wanted}, f"scan: chain {chain} is clocked by {sorted(map(str, clocks))}, not {wanted}")
        if flops:
            source = netlist.data_source(flops[-1])
            foreign = (source is not None and source[0] != "PIN" and source[0] in scan_flops | plain_flops
                       and netlist.clock_port(source[0]) != netlist.clock_port(flops[-1]))
            check.expect(not foreign, f"scan: chain {chain} ends on a synchroniser's first stage {flops[-1]}")
    check.expect(seen == scan_flops, f"scan: {len(scan_flops - seen)} scan flops are in no chain")
    core = [lengths.get(chain, 0) for chain in range(CORE_CHAINS)]
    if core and min(core) > 0:
        check.expect(max(core) - min(core) <= spread,
                     f"scan: core chains from {min(core)} to {max(core)} flops, more than {spread} apart")
    if intent is not None:
        check_intent(check, intent, orders)
    print(f"scan: {len(lengths)} chains, core chains {min(core) if core else 0} to {max(core) if core else 0} flops, "
          f"ring chain {lengths.get(CORE_CHAINS, 0)} flops, {len(synchronisers)} reset synchroniser flops, "
          f"chains {', '.join(map(str, inverted))} inverted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--package", default="rtl/haboob_pkg.sv", help="RTL package that gives PEERS")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: the platform's)")
    parser.add_argument("--utilisation", type=float, default=UTILISATION)
    parser.add_argument("--scan-only", action="store_true", help="only the chain rules, for a layout after the reorder")
    parser.add_argument("--scan-order", help="intended chain order, written by the reorder after the clock tree")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="most flops by which core chains may differ (a functional ECO adds flops to the nearest chain)")
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(PLATFORM_LEF, name) for name in LEFS]
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)

    check = Check()
    if not arguments.scan_only:
        check_settings(check, settings, UTILISATION)
        routed = settings.get("ROUTED_AREA_UM2")
        check_utilisation(check, design, masters, arguments.utilisation, float(routed) if routed else None)
        macros = check_macros(check, design, masters, read_peers(arguments.package))
        check_keepouts(check, design, masters, macros)
        check_pins(check, design)
        check_special(check, design)
    check_scan(check, design, masters, read_intent(arguments.scan_order) if arguments.scan_order else None,
               arguments.chain_spread)

    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"floorplan check failed: {len(check.failures)} findings")
        return 1
    print("PASS chain rules" if arguments.scan_only else "floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
