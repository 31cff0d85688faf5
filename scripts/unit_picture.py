#!/usr/bin/env python3
"""Draw the placed block with its macros outlined and its standard cells coloured by unit."""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay
import numpy

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x128.lef",
]

KEY_MACRO = "fakeregfile_64x64"
VALUE_MACRO = "fakeram_256x128"
KEY_QUEUES = 16
VALUE_MACROS = 8

# unit, legend text, colour, instance prefixes
UNITS = [
    ("ingress", "ingress and credits", 0x1f5fbf, ("u_ingress.", "u_credit.")),
    ("reorder", "reorder and head staging", 0x38b6c8, ("u_reorder.", "g_staging[")),
    ("select", "select", 0xd62728, ("u_select.",)),
    ("value", "value read", 0x8e5cc4, ("u_value_read.",)),
    ("lanes", "combine lanes", 0x4caf50, ("g_lane[",)),
    ("egress", "egress", 0xf28e1c, ("u_egress.",)),
    ("ring", "ring, registers, resets", 0xc9a227, ("u_ring_node.", "u_regs.", "u_core_reset.", "u_ring_reset.")),
]
NEUTRAL = ("neutral", "taps, scan, unassigned", 0xb4b4b4)
LANE_SHADE = 0x2e7d32

# pins that join a register to the scan chain or the clock, not to its own logic
SKIPPED_PINS = {"SI", "SE", "CLK"}
SCAN_PORTS = re.compile(r"^(scan_en|scan_mode|scan_in\[\d+\])$")
SCAN_OUT_PORTS = re.compile(r"^scan_out\[\d+\]$")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

# below this share of logic cells the colours would mislead
MIN_ASSIGNED = 0.90


def unescape(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"unit_picture: {message}")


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
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    units = 1000.0
    die = None
    cells = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[i]) / units for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1] != section or statement:
                    fail(f"{path}:{number}: unexpected END in {section}")
                section = None
                continue
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                fail(f"{path}:{number}: unparsed line in {section}")
            if section == "COMPONENTS":
                place = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if not place or words[place[0] + 1] != "(":
                    fail(f"{path}:{number}: component {words[1]} is not placed")
                at = place[0]
                x = float(words[at + 2]) / units
                y = float(words[at + 3]) / units
                cells[unescape(words[1])] = (words[2], x, y, words[at + 5])
            else:
                nets[unescape(words[1])] = statement_pins(words)
    if section is not None:
        fail(f"{path}: ends inside {section}")
    if die is None or not cells or not nets:
        fail(f"{path}: no die area, components or nets")
    return die, cells, nets


def statement_pins(words):
    pins = []
    index = 2
    while index < len(words) and words[index] != "+" and words[index] != ";":
        if words[index] != "(" or words[index + 3] != ")":
            fail(f"unparsed connection in net {words[1]}")
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    return pins


def unit_of_name(name):
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return None


def classify(cells, masters, nets):
    label = {}
    neutral = {}
    for name, (master, _, _, _) in cells.items():
        if master not in masters:
            fail(f"no LEF for master {master} of {name}")
        unit = unit_of_name(name)
        if unit is not None:
            label[name] = unit
        elif masters[master]["class"].startswith(PHYSICAL_CLASSES):
            neutral[name] = "tap"
        elif "." in name:
            fail(f"instance {name} belongs to no unit")

    # scan enable, mode and chain ports through their repeaters
    drivers = {}
    sinks = defaultdict(list)
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                continue
            if cell not in cells:
                fail(f"net {net} names the unknown instance {cell}")
            if pin in masters[cells[cell][0]]["outputs"]:
                drivers[net] = cell
            else:
                sinks[net].append(cell)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, cell in drivers.items():
        outputs[cell].append(net)
    for net, cells_on_net in sinks.items():
        for cell in cells_on_net:
            inputs[cell].append(net)
    front = [net for net, pins in nets.items()
             if any(cell == "PIN" and SCAN_PORTS.match(unescape(pin)) for cell, pin in pins)]
    while front:
        net = front.pop()
        for cell in sinks[net]:
            if cell not in label and cell not in neutral and REPEATER.match(cells[cell][0]):
                neutral[cell] = "scan"
                front.extend(outputs[cell])
    back = [net for net, pins in nets.items()
            if any(cell == "PIN" and SCAN_OUT_PORTS.match(unescape(pin)) for cell, pin in pins)]
    while back:
        net = back.pop()
        cell = drivers.get(net)
        if cell is None or cell in label or cell in neutral or not REPEATER.match(cells[cell][0]):
            continue
        if all(sink in neutral for out in outputs[cell] for sink in sinks[out]):
            neutral[cell] = "scan"
            back.extend(inputs[cell])
    return label, neutral


def spread(cells, nets, label, neutral):
    """Give each unnamed cell the weighted majority unit of its labelled neighbours, wave by wave.

    A cell that goes to the combine lanes takes its lane by a second vote among the lanes alone,
    so that logic shared by all lanes still counts as lane logic."""
    keys = [unit[0] for unit in UNITS]
    lane = {name: lane_of(name) for name, unit in label.items() if unit == "lanes"}
    lanes = max(lane.values()) + 1
    members = []
    for pins in nets.values():
        on_net = sorted({cell for cell, pin in pins
                         if cell != "PIN" and pin not in SKIPPED_PINS and cell not in neutral})
        if len(on_net) > 1:
            members.append(on_net)

    wave_of = {name: 0 for name in label}
    open_cells = {name for name in cells if name not in label and name not in neutral}
    wave = 0
    while open_cells:
        wave += 1
        votes = defaultdict(lambda: numpy.zeros(len(keys) + lanes))
        for on_net in members:
            tally = numpy.zeros(len(keys) + lanes)
            for cell in on_net:
                if cell in label:
                    tally[keys.index(label[cell])] += 1.0
                if cell in lane:
                    tally[len(keys) + lane[cell]] += 1.0
            if not tally.any():
                continue
            tally /= len(on_net) - 1
            for cell in on_net:
                if cell in open_cells:
                    votes[cell] += tally
        if not votes:
            break
        for cell, tally in votes.items():
            label[cell] = keys[int(numpy.argmax(tally[:len(keys)]))]
            if label[cell] == "lanes":
                lane[cell] = int(numpy.argmax(tally[len(keys):]))
            wave_of[cell] = wave
            open_cells.discard(cell)
    for cell in open_cells:
        neutral[cell] = "unassigned"
    return wave_of, lane


def report(cells, masters, label, neutral, wave_of):
    standard = [name for name, cell in cells.items() if cell[0] not in (KEY_MACRO, VALUE_MACRO)]
    total = len(standard)
    area = defaultdict(float)
    count = defaultdict(int)
    named = defaultdict(int)
    for name in standard:
        size = masters[cells[name][0]]["size"]
        group = label.get(name) or neutral[name]
        count[group] += 1
        area[group] += size[0] * size[1]
        if wave_of.get(name) == 0:
            named[group] += 1
    total_area = sum(area.values())
    print(f"standard cells {total}, area {total_area:.1f} um2")
    print(f"{'group':<12} {'cells':>7} {'share':>7} {'area':>7} {'named':>7}")
    for group in [unit[0] for unit in UNITS] + ["tap", "scan", "unassigned"]:
        print(f"{group:<12} {count[group]:>7} {count[group] / total:>7.1%} "
              f"{area[group] / total_area:>7.1%} {named[group]:>7}")
    logic = total - count["tap"]
    assigned = logic - count["scan"] - count["unassigned"]
    waves = max(wave_of.values())
    print(f"assigned {assigned} of {logic} logic cells ({assigned / logic:.1%}), "
          f"named {sum(named.values())}, by connectivity in {waves} waves")
    for wave in range(1, min(waves, 4) + 1):
        reached = sum(1 for name in standard if wave_of.get(name) == wave)
        print(f"wave {wave} {reached}")
    if assigned / logic < MIN_ASSIGNED:
        fail(f"only {assigned / logic:.1%} of logic cells assigned, below {MIN_ASSIGNED:.0%}")


def tile_map(cells, masters, label, lane, die, tile):
    groups = [unit[0] for unit in UNITS] + ["lanes_odd", "neutral"]
    columns = int(numpy.ceil((die[2] - die[0]) / tile))
    rows = int(numpy.ceil((die[3] - die[1]) / tile))
    area = numpy.zeros((len(groups), rows, columns))
    for name, (master, x, y, orient) in cells.items():
        if master in (KEY_MACRO, VALUE_MACRO):
            continue
        width, height = masters[master]["size"]
        group = label.get(name, "neutral")
        if group == "lanes" and lane[name] % 2:
            group = "lanes_odd"
        row = min(int((y + height / 2 - die[1]) / tile), rows - 1)
        left = x - die[0]
        right = left + width
        for column in range(int(left / tile), min(int(right / tile), columns - 1) + 1):
            overlap = min(right, (column + 1) * tile) - max(left, column * tile)
            if overlap > 0:
                area[groups.index(group), row, column] += overlap * height
    return groups, area


def lane_of(name):
    match = re.match(r"g_lane\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def text_region(text, size, centre, upright=False):
    region = db.TextGenerator.default_generator().text(text, 0.001, size)
    if upright:
        region = region.transformed(db.Trans(db.Trans.R90))
    box = region.bbox()
    return region.moved(int(centre[0] * 1000) - box.center().x, int(centre[1] * 1000) - box.center().y)


def box(left, bottom, right, top):
    return db.Box(int(round(left * 1000)), int(round(bottom * 1000)),
                  int(round(right * 1000)), int(round(top * 1000)))


def draw(arguments, die, cells, masters, macros, groups, area):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("haboob")
    colours = {unit[0]: unit[2] for unit in UNITS}
    colours["lanes_odd"] = LANE_SHADE
    colours["neutral"] = NEUTRAL[2]
    layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(groups)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)

    # A cell is far smaller than a pixel, so each tile takes the colour of the group with the most
    # cell area in it, and a tile with little cell area is left blank.
    tile = arguments.tile
    occupied = area.sum(axis=0)
    dominant = area.argmax(axis=0)
    filled = occupied >= arguments.occupancy * tile * tile
    for index, group in enumerate(groups):
        region = db.Region()
        for row, column in zip(*numpy.nonzero(filled & (dominant == index))):
            left = die[0] + column * tile
            bottom = die[1] + row * tile
            region.insert(box(left, bottom, left + tile, bottom + tile))
        top.shapes(layers[group]).insert(region.merged())

    # macros and their kind
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        centre = (x + width / 2, y + height / 2)
        if master == KEY_MACRO:
            text = "KEY QUEUE"
            size = 4.4
        else:
            bank = re.search(r"g_bank\[(\d+)\]", name).group(1)
            text = f"VALUE BANK {bank}"
            size = 6.6
        top.shapes(text_layer).insert(text_region(text, size, centre, upright=height > width))
    outline = db.Region(box(*die))
    top.shapes(die_layer).insert(outline - outline.sized(-400))

    # legend rows under the die
    entries = [(unit[0], unit[1]) for unit in UNITS] + [("neutral", NEUTRAL[1])]
    swatch = 5.0
    size = 6.4
    gap = 7.0
    x = die[0]
    y = die[1] - 6.0 - swatch
    for group, text in entries:
        label = db.TextGenerator.default_generator().text(text, 0.001, size)
        width = swatch + 2.0 + label.bbox().width() / 1000.0
        if x + width > die[2]:
            x = die[0]
            y -= swatch + 4.0
        if group == "lanes":
            top.shapes(layers["lanes"]).insert(box(x, y, x + swatch / 2, y + swatch))
            top.shapes(layers["lanes_odd"]).insert(box(x + swatch / 2, y, x + swatch, y + swatch))
        else:
            top.shapes(layers[group]).insert(box(x, y, x + swatch, y + swatch))
        bbox = label.bbox()
        top.shapes(text_layer).insert(label.moved(int((x + swatch + 2.0) * 1000) - bbox.left,
                                                  int((y + swatch / 2) * 1000) - bbox.center().y))
        x += width + gap

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for group, layer in layers.items():
        add_layer(view, layer, colours[group], colours[group])
    add_layer(view, macro_layer, 0xf0f0f0, 0x202020, width=1)
    add_layer(view, text_layer, 0x202020, 0x202020)
    add_layer(view, die_layer, 0x606060, 0x606060)

    margin = 3.0
    target = db.DBox(die[0] - margin, y - margin, die[2] + margin, die[3] + margin)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 3, 0, target, False)
    mark_png(arguments.image, "Comment",
             f"generated by scripts/unit_picture.py from {os.path.basename(arguments.def_file)}")


def add_layer(view, layer, fill, frame, width=0):
    node = lay.LayerPropertiesNode()
    info = view.cellview(0).layout().get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


def mark_png(path, key, text):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    body = key.encode() + b"\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--tile", type=float, default=1.08)
    parser.add_argument("--occupancy", type=float, default=0.12)
    arguments = parser.parse_args()

    masters = read_lefs([os.path.join(PLATFORM_LEF, lef) for lef in LEFS])
    die, cells, nets = read_def(arguments.def_file)
    macros = {name: cell for name, cell in cells.items() if cell[0] in (KEY_MACRO, VALUE_MACRO)}
    kinds = [cell[0] for cell in macros.values()]
    if kinds.count(KEY_MACRO) != KEY_QUEUES or kinds.count(VALUE_MACRO) != VALUE_MACROS:
        fail(f"expected {KEY_QUEUES} key queues and {VALUE_MACROS} value macros, "
             f"found {kinds.count(KEY_MACRO)} and {kinds.count(VALUE_MACRO)}")

    label, neutral = classify(cells, masters, nets)
    for key, text, _, _ in UNITS:
        if key not in label.values():
            fail(f"no instance of unit {text}")
    wave_of, lane = spread(cells, nets, label, neutral)
    report(cells, masters, label, neutral, wave_of)

    groups, area = tile_map(cells, masters, label, lane, die, arguments.tile)
    draw(arguments, die, cells, masters, macros, groups, area)


if __name__ == "__main__":
    main()
