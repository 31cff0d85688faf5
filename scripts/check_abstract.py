#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict

from bump_sources import FIRST_BUMP, PAD, bump_sites

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
BIN = 10000
EXAMPLES = 3
LEF_SKIPPED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "EEQ", "SOURCE", "ANTENNAMODEL",
               "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "DENSITY")
NET_KEYS = ("SHAPE", "STYLE", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "TAPERRULE", "ORIGINAL",
            "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "MASK")


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place(rect, origin, orientation):
    transform = ORIENTATIONS[orientation]
    (x0, y0), (x1, y1) = transform(rect[0], rect[1]), transform(rect[2], rect[3])
    return box(origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def layer_order(name):
    number = re.sub(r"\D", "", name)
    return (name.rstrip("0123456789"), int(number) if number else 0)


# LEF: routing widths, fixed vias, and each macro's outline, pins and obstructions
class Lef:
    def __init__(self, scale):
        self.scale = scale
        self.widths = {}
        self.routing = []
        self.vias = {}
        self.macros = {}
        self.unknown = []

    def value(self, text):
        return round(float(text) * self.scale)

    def read(self, path):
        lines = [line.split("#", 1)[0].replace(";", " ").split() for line in open(path)]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                while index < len(lines) and lines[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[:1] == ["VIA"] and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[:1] == ["MACRO"]:
                index = self.read_macro(lines, index, words[1], path)

    def read_layer(self, lines, index, name):
        while index < len(lines) and lines[index][:2] != ["END", name]:
            if lines[index][:2] == ["TYPE", "ROUTING"]:
                self.routing.append(name)
            if lines[index][:1] == ["WIDTH"] and name not in self.widths:
                self.widths[name] = self.value(lines[index][1])
            index += 1
        return index + 1

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, box(*(self.value(text) for text in words[-4:]))))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name, path):
        macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": defaultdict(list), "layers": set()}
        pin_name = None
        layer = None
        group = None
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            keyword = words[0]
            if keyword == "END":
                if words[1:] == [name]:
                    break
                if not words[1:] and group:
                    group = None
                elif words[1:] == [pin_name]:
                    pin_name = None
                else:
                    self.unknown.append(f"{path}: {' '.join(words)}")
            elif keyword == "SIZE":
                macro["size"] = (self.value(words[1]), self.value(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (self.value(words[1]), self.value(words[2]))
            elif keyword == "PIN":
                pin_name = words[1]
                macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword in ("DIRECTION", "USE") and pin_name and not group:
                macro["pins"][pin_name][keyword.lower()] = words[1]
            elif keyword in ("PORT", "OBS"):
                group = keyword
                layer = None
            elif keyword == "LAYER" and group:
                layer = words[1]
                macro["layers"].add(layer)
            elif keyword == "RECT" and group and layer:
                rect = box(*(self.value(text) for text in words[-4:]))
                if group == "PORT":
                    macro["pins"][pin_name]["shapes"].append((layer, rect))
                else:
                    macro["obstructions"][layer].append(rect)
            elif keyword in LEF_SKIPPED or keyword.startswith("ANTENNA"):
                continue
            else:
                self.unknown.append(f"{path}: {' '.join(words)}")
        self.macros[name] = macro
        return index


# A DEF statement ends with a semicolon, but a section's END line has none.
def statements(path):
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split("#", 1)[0].replace("(", " ( ").replace(")", " ) ").split():
                if word == ";":
                    yield words
                    words = []
                elif words == ["END"]:
                    yield ["END", word]
                    words = []
                else:
                    words.append(word)


def points_in(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            found.append((words[index + 1], words[index + 2]))
            index = words.index(")", index)
        index += 1
    return found


# DEF: die, pins, placed cells and every routed shape, which go to a callback one by one
class Def:
    SECTIONS = ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "FILLS")

    def __init__(self, path, library, shape):
        self.path = path
        self.library = library
        self.shape = shape
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.components = []
        self.vias = {}
        self.unknown = []

    def read(self):
        section = None
        for words in statements(self.path):
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    self.design = words[1]
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in points_in(words)]
                    self.die = box(*corners[0], *corners[-1]) if len(corners) == 2 else None
                    if self.die is None:
                        self.unknown.append("DIEAREA is not a rectangle")
                elif words[0] in self.SECTIONS:
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1:2] != [section]:
                    self.unknown.append(f"{section}: {' '.join(words[:8])}")
                section = None
                continue
            if words[0] != "-":
                self.unknown.append(f"{section}: {' '.join(words[:8])}")
                continue
            getattr(self, "read_" + section.lower())(words)

    def read_pins(self, words):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                self.unknown.append(f"pin {words[1]}: {words[index]}")
                index += 1
                continue
            key = words[index + 1]
            if key == "PORT" or (key in ("LAYER", "PLACED", "FIXED", "COVER") and not ports):
                ports.append({"shapes": [], "origin": None, "orientation": "N"})
            if key == "PORT":
                index += 2
            elif key == "NET":
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "LAYER":
                start = words.index("(", index)
                (x0, y0), (x1, y1) = points_in(words[start:start + 8])
                ports[-1]["shapes"].append((words[index + 2], box(int(x0), int(y0), int(x1), int(y1))))
                index = start + 8
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1]["origin"] = (int(words[index + 3]), int(words[index + 4]))
                ports[-1]["orientation"] = words[index + 6]
                index += 7
            else:
                self.unknown.append(f"pin {words[1]}: + {key}")
                index += 2
        for port in ports:
            if port["origin"] is None:
                self.unknown.append(f"pin {words[1]}: a port without a placement")
                continue
            pin["shapes"].extend((layer, place(rect, port["origin"], port["orientation"]))
                                 for layer, rect in port["shapes"])
        self.pins[words[1]] = pin

    def read_components(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                self.components.append((words[1], words[2], int(words[index + 2]), int(words[index + 3]),
                                        words[index + 5]))
                return
        self.unknown.append(f"component {words[1]} is not placed")

    def read_vias(self, words):
        shapes = []
        settings = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                (x0, y0), (x1, y1) = points_in(words[index + 3:index + 11])
                shapes.append((words[index + 2], box(int(x0), int(y0), int(x1), int(y1))))
                index += 11
            elif words[index] == "+":
                start = index + 2
                index = start
                while index < len(words) and words[index] != "+":
                    index += 1
                settings[words[start - 1]] = words[start:index]
            else:
                self.unknown.append(f"via {words[1]}: {words[index]}")
                index += 1
        if "LAYERS" in settings:
            # a generated via: the cut array and the metal enclosures around it
            cut_x, cut_y = (int(value) for value in settings["CUTSIZE"])
            space_x, space_y = (int(value) for value in settings["CUTSPACING"])
            rows, columns = (int(value) for value in settings.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in settings["ENCLOSURE"])
            if "ORIGIN" in settings or "OFFSET" in settings or "PATTERN" in settings:
                self.unknown.append(f"via {words[1]}: origin, offset or pattern")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = settings["LAYERS"]
            shapes.append((bottom, box(*map(round, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))))
            shapes.append((cut, box(*map(round, (-half_x, -half_y, half_x, half_y)))))
            shapes.append((top, box(*map(round, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))))
        self.vias[words[1]] = shapes

    def read_nets(self, words):
        self.read_wiring(words, special=False)

    def read_specialnets(self, words):
        self.read_wiring(words, special=True)

    def read_wiring(self, words, special):
        name = words[1]
        layer = None
        width = 0
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    index += 1
                elif key == "RECT":
                    (x0, y0), (x1, y1) = points_in(words[index + 3:index + 11])
                    self.shape(words[index + 2], box(int(x0), int(y0), int(x1), int(y1)))
                    index += 11
                elif key == "POLYGON":
                    end = index + 3
                    while end < len(words) and words[end] not in ("+", "NEW"):
                        end += 1
                    corners = [(int(x), int(y)) for x, y in points_in(words[index + 3:end])]
                    self.shape(words[index + 2], box(min(x for x, _ in corners), min(y for _, y in corners),
                                                     max(x for x, _ in corners), max(y for _, y in corners)))
                    index = end
                elif key in NET_KEYS:
                    index += 3
                else:
                    self.unknown.append(f"net {name}: + {key}")
                    index += 2
                continue
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"):
                index += 2 if word == "SHIELD" else 1
                layer = words[index]
                width = self.library.widths.get(layer, 0)
                index += 1
                if special and re.fullmatch(r"\d+", words[index]):
                    width = int(words[index])
                    index += 1
                last = None
                continue
            if word == "(":
                close = words.index(")", index)
                if layer is None:
                    index = close + 1
                    continue
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                start = last if last is not None else (x, y)
                half = width // 2
                self.shape(layer, (min(start[0], x) - half, min(start[1], y) - half,
                                   max(start[0], x) + half, max(start[1], y) + half))
                last = (x, y)
                index = close + 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if word == "RECT" and last is not None:
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                self.shape(layer, box(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
                continue
            if last is not None:
                shapes = self.vias.get(word, self.library.vias.get(word))
                if shapes is None:
                    self.unknown.append(f"net {name}: {word}")
                    index += 1
                    continue
                orientation = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orientation = words[index + 1]
                    index += 1
                for via_layer, rect in shapes:
                    self.shape(via_layer, place(rect, last, orientation))
                index += 1
                continue
            self.unknown.append(f"net {name}: {word}")
            index += 1

    def read_fills(self, words):
        if words[1] != "LAYER":
            self.unknown.append(f"fill: {' '.join(words[:6])}")
            return
        corners = [(int(x), int(y)) for x, y in points_in(words)]
        for first, second in zip(corners[0::2], corners[1::2]):
            self.shape(words[2], box(*first, *second))


# the abstract's cover of one layer, binned for lookup
class Cover:
    def __init__(self, rects):
        self.rects = rects
        self.bins = defaultdict(list)
        for number, rect in enumerate(rects):
            for key in self.keys(rect):
                self.bins[key].append(number)

    @staticmethod
    def keys(rect):
        for x in range(rect[0] // BIN, rect[2] // BIN + 1):
            for y in range(rect[1] // BIN, rect[3] // BIN + 1):
                yield x, y

    def covers(self, shape):
        rects = [self.rects[number] for number in {n for key in self.keys(shape) for n in self.bins.get(key, ())}]
        if any(r[0] <= shape[0] and r[1] <= shape[1] and r[2] >= shape[2] and r[3] >= shape[3] for r in rects):
            return True
        left = [shape]
        for rect in rects:
            left = [piece for part in left for piece in subtract(part, rect)]
            if not left:
                return True
        return False


# what is left of a part outside a rectangle, as up to four parts
def subtract(part, rect):
    x0, y0, x1, y1 = part
    if rect[2] <= x0 or rect[0] >= x1 or rect[3] <= y0 or rect[1] >= y1:
        if not (x0 == x1 or y0 == y1) or not (rect[0] <= x0 and x1 <= rect[2] and rect[1] <= y0 and y1 <= rect[3]):
            return [part]
        return []
    pieces = []
    if rect[0] > x0:
        pieces.append((x0, y0, rect[0], y1))
    if rect[2] < x1:
        pieces.append((rect[2], y0, x1, y1))
    inner_x0, inner_x1 = max(x0, rect[0]), min(x1, rect[2])
    if rect[1] > y0:
        pieces.append((inner_x0, y0, inner_x1, rect[1]))
    if rect[3] < y1:
        pieces.append((inner_x0, rect[3], inner_x1, y1))
    return pieces


def sides(shapes, width, height):
    found = set()
    for _, rect in shapes:
        for side, touches in (("west", rect[0] <= 0), ("east", rect[2] >= width),
                              ("south", rect[1] <= 0), ("north", rect[3] >= height)):
            if touches:
                found.add(side)
    return found


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser(description="the abstract against the routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology or cell LEF")
    parser.add_argument("--bumps", required=True, help="feed points of the IR analysis")
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    args = parser.parse_args()
    failures = []

    with open(args.def_file) as handle:
        header = handle.read(4096)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    if units is None:
        sys.exit(f"FAIL abstract: no UNITS in {args.def_file}")
    units = int(units.group(1))

    library = Lef(units)
    for path in args.lef:
        library.read(path)
    view = Lef(units)
    view.read(args.abstract)
    if len(view.macros) != 1:
        sys.exit(f"FAIL abstract: {args.abstract} holds {len(view.macros)} macros, not one")
    name, abstract = next(iter(view.macros.items()))
    failures.extend(f"not understood in {line}" for line in (view.unknown + library.unknown)[:10])

    # each layer's cover: its obstructions and the pin shapes on it
    cover_rects = defaultdict(list)
    for layer, rects in abstract["obstructions"].items():
        cover_rects[layer].extend(rects)
    for pin in abstract["pins"].values():
        for layer, rect in pin["shapes"]:
            cover_rects[layer].append(rect)
    covers = {layer: Cover(rects) for layer, rects in cover_rects.items()}
    used = defaultdict(int)
    uncovered = defaultdict(list)

    def shape(layer, rect):
        used[layer] += 1
        if layer not in covers or not covers[layer].covers(rect):
            uncovered[layer].append(rect)

    design = Def(args.def_file, library, shape)
    design.read()
    failures.extend(f"not understood in {args.def_file}: {line}" for line in design.unknown[:10])
    if len(design.unknown) > 10:
        failures.append(f"{len(design.unknown) - 10} more statements not understood in {args.def_file}")
    if design.die is None:
        sys.exit(f"FAIL abstract: no DIEAREA in {args.def_file}")
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]

    # the cells' own layers over their outlines, in the abstract's frame
    if args.lef:
        for instance, master, x, y, orientation in design.components:
            macro = library.macros.get(master)
            if macro is None or macro["size"] is None:
                failures.append(f"no LEF outline of {master} ({instance})")
                continue
            outline = place((0, 0, *macro["size"]), (0, 0), orientation)
            for layer in macro["layers"]:
                shape(layer, (x, y, x + outline[2] - outline[0], y + outline[3] - outline[1]))

    # outline
    print(f"abstract: {args.abstract} ({name}) against {args.def_file} ({design.design})")
    print(f"size: abstract {abstract['size'][0] / units:g} x {abstract['size'][1] / units:g} um, "
          f"die {width / units:g} x {height / units:g} um")
    if name != design.design:
        failures.append(f"macro {name} is not the design {design.design}")
    if abstract["size"] != (width, height):
        failures.append(f"size {abstract['size']} differs from the die's {(width, height)}")
    if die[:2] != (0, 0) or abstract["origin"] != (0, 0):
        failures.append(f"die corner {die[:2]} and abstract origin {abstract['origin']} are not both at 0 0")

    # pins
    lef_pins = abstract["pins"]
    def_pins = design.pins
    failures.extend(f"pin {pin} of the DEF is missing from the abstract" for pin in sorted(set(def_pins) - set(lef_pins)))
    failures.extend(f"pin {pin} of the abstract is not in the DEF" for pin in sorted(set(lef_pins) - set(def_pins)))
    side_count = defaultdict(int)
    layer_count = defaultdict(int)
    for pin_name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[pin_name], def_pins[pin_name]
        lef_shapes, def_shapes = sorted(lef_pin["shapes"]), sorted(def_pin["shapes"])
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                failures.append(f"pin {pin_name}: {key} {lef_pin[key]} in the abstract, {def_pin[key]} in the DEF")
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        def_layers = sorted({layer for layer, _ in def_shapes})
        if lef_layers != def_layers:
            failures.append(f"pin {pin_name}: layers {lef_layers} in the abstract, {def_layers} in the DEF")
        elif lef_shapes != def_shapes:
            moved = [item for item in lef_shapes if item not in def_shapes][:1]
            wanted = [item for item in def_shapes if item not in lef_shapes][:1]
            failures.append(f"pin {pin_name}: shape {moved} in the abstract, {wanted} in the DEF")
        for layer in lef_layers:
            layer_count[layer] += 1
        if lef_pin["use"] == "SIGNAL":
            lef_sides, def_sides = sides(lef_shapes, width, height), sides(def_shapes, width, height)
            if lef_sides != def_sides or len(def_sides) != 1:
                failures.append(f"pin {pin_name}: sides {sorted(lef_sides)} in the abstract, {sorted(def_sides)} in the DEF")
            for side in lef_sides:
                side_count[side] += 1
    print(f"pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF; signal pins by side "
          + ", ".join(f"{side} {count}" for side, count in sorted(side_count.items()))
          + "; pins by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))

    # layers in use against the cover
    for layer, rects in abstract["obstructions"].items():
        failures.extend(f"obstruction on {layer} reaches outside the outline: {rect}" for rect in rects
                        if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height)
    if not used:
        failures.append(f"no shape read from {args.def_file}")
    # Only the routing layers must be closed: a via over the block needs the metal on both sides.
    if not library.routing:
        failures.append("no routing layer in the LEF files given")
    for layer in sorted(used, key=layer_order):
        kind = "obstructed" if layer in abstract["obstructions"] else ("pins only" if layer in covers else "open")
        missing = uncovered.get(layer, [])
        required = layer in library.routing
        print(f"layer {layer}: {used[layer]} shapes, {kind}, {len(missing)} not covered"
              + ("" if required else ", not a routing layer"))
        if missing and required:
            failures.append(f"layer {layer}: {len(missing)} of {used[layer]} shapes not covered, such as "
                            + ", ".join(str(rect) for rect in missing[:EXAMPLES]))

    # supply pins at the bump sites
    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    die_um = tuple(value / units for value in die)
    straps = {net: [tuple(value / units for value in rect) for layer, rect in lef_pins.get(net, {"shapes": []})["shapes"]
                    if layer == "M9"] for net in FIRST_BUMP}
    for net, first in FIRST_BUMP.items():
        if net not in lef_pins:
            failures.append(f"no supply pin {net} in the abstract")
            continue
        if len(straps[net]) != len(lef_pins[net]["shapes"]):
            failures.append(f"supply pin {net} has shapes off M9")
        others = [strap for other, rects in straps.items() if other != net for strap in rects]
        sites = bump_sites(die_um, first)
        for site in sites:
            pad = (site[0] - PAD / 2, site[1] - PAD / 2, site[0] + PAD / 2, site[1] + PAD / 2)
            if not any(inside(site, strap) for strap in straps[net]):
                failures.append(f"{net} bump at ({site[0]:.3f}, {site[1]:.3f}) is on no M9 shape of the pin")
            if any(inside(site, strap) for strap in others):
                failures.append(f"{net} bump at ({site[0]:.3f}, {site[1]:.3f}) is on the other supply's pin")
            if not any(s[0] < pad[2] and s[2] > pad[0] and s[1] < pad[3] and s[3] > pad[1] for s in straps[net]):
                failures.append(f"{net} bump pad at ({site[0]:.3f}, {site[1]:.3f}) covers no strap of the pin")
        points = sources.get(net, [])
        off = [point for point in points
               if point[0] != "M9" or not any(inside(point[1:], strap) for strap in straps[net])]
        failures.extend(f"{net} feed point {point} of {args.bumps} is on no M9 shape of the pin" for point in off[:EXAMPLES])
        if not points:
            failures.append(f"{args.bumps} gives no feed point of {net}")
        print(f"supply {net}: {len(straps[net])} M9 straps, {len(sites)} bump sites, "
              f"{len(points) - len(off)} of {len(points)} feed points on the pin")

    for failure in failures[:40]:
        print(f"FAIL abstract: {failure}")
    if len(failures) > 40:
        print(f"FAIL abstract: {len(failures) - 40} more")
    if not failures:
        print("abstract: pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
