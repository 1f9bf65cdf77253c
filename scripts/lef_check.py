#!/usr/bin/env python3
# Hand-off LEF check
import re
import sys
from collections import Counter, defaultdict

# The chip's straps run on TopMetal2 over the block, so nothing of the block may lie above TopMetal1.
TOP_LAYER = "TopMetal1"

if len(sys.argv) < 4:
    sys.exit("usage: lef_check.py BLOCK.lef LAYOUT.def TECH.lef [CELL.lef ...]")
block_lef, def_file, tech_lef = sys.argv[1:4]
cell_lefs = sys.argv[4:]
problems = []


def fail(message):
    print(f"lef check: FAIL {message}")
    print("lef check: FAILED")
    sys.exit(1)


def problem(message):
    problems.append(message)
    print(f"lef check: FAIL {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def lef_tokens(text):
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


# read the layer stack
layer_order = []
layer_type = {}
tech_words = lef_tokens(read(tech_lef))
for index, word in enumerate(tech_words[:-1]):
    if word == "LAYER" and index + 3 < len(tech_words) and tech_words[index + 2] == "TYPE":
        layer_order.append(tech_words[index + 1])
        layer_type[tech_words[index + 1]] = tech_words[index + 3]
if TOP_LAYER not in layer_order:
    fail(f"{tech_lef} has no layer {TOP_LAYER}")
metals = [layer for layer in layer_order if layer_type[layer] == "ROUTING"]
top_index = layer_order.index(TOP_LAYER)
blocked_layers = [layer for layer in metals if layer_order.index(layer) <= top_index]
empty_layers = [layer for layer in layer_order[top_index + 1:] if layer_type[layer] in ("ROUTING", "CUT")]
print(f"lef check: {len(layer_order)} layers in {tech_lef}; "
      f"{blocked_layers[0]} to {blocked_layers[-1]} blocked where used, {', '.join(empty_layers)} empty")


# read the block LEF in database units
class LefReader:
    PIN_SKIPPED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
    MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}

    def __init__(self, words):
        self.words = words
        self.at = 0
        self.dbu = None
        self.macros = {}

    def next(self):
        if self.at >= len(self.words):
            fail(f"{block_lef} ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def number(self, word):
        try:
            return round(float(word) * self.dbu)
        except ValueError:
            fail(f"{block_lef}: '{word}' is not a number")

    def parse(self):
        while self.at < len(self.words):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                while (word := self.next()) != "END":
                    rest = self.statement()
                    if word == "DATABASE" and rest[0] == "MICRONS":
                        self.dbu = int(rest[1])
                self.next()
            elif word == "PROPERTYDEFINITIONS":
                while self.next() != "END":
                    self.statement()
                self.next()
            elif word == "MACRO":
                if self.dbu is None:
                    fail(f"{block_lef} has no DATABASE MICRONS before its macro")
                name = self.next()
                self.macros[name] = self.macro(name)
            elif word == "END" and self.at < len(self.words) and self.words[self.at] == "LIBRARY":
                self.at += 1
            else:
                fail(f"{block_lef}: unexpected '{word}'")

    def macro(self, name):
        macro = {"origin": (0, 0), "size": None, "pins": {}, "obs": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    fail(f"{block_lef}: macro {name} ends badly")
                return macro
            if word == "ORIGIN":
                rest = self.statement()
                macro["origin"] = (self.number(rest[0]), self.number(rest[1]))
            elif word == "SIZE":
                rest = self.statement()
                macro["size"] = (self.number(rest[0]), self.number(rest[2]))
            elif word == "PIN":
                pin = self.next()
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                macro["obs"] = self.geometry("OBS")
            elif word in self.MACRO_SKIPPED:
                self.statement()
            else:
                fail(f"{block_lef}: unexpected '{word}' in macro {name}")

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    fail(f"{block_lef}: pin {name} ends badly")
                return pin
            if word == "DIRECTION":
                pin["direction"] = self.statement()[0]
            elif word == "USE":
                pin["use"] = self.statement()[0]
            elif word == "PORT":
                pin["shapes"].extend(self.geometry(f"pin {name}"))
            elif word.startswith("ANTENNA") or word in self.PIN_SKIPPED:
                self.statement()
            else:
                fail(f"{block_lef}: unexpected '{word}' in pin {name}")

    def geometry(self, owner):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            rest = self.statement()
            if word == "LAYER":
                layer = rest[0]
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{block_lef}: {owner} has a shape before its layer")
                if rest[0] == "MASK":
                    rest = rest[2:]
                points = [self.number(value) for value in rest]
                if word == "RECT":
                    shapes.append((layer, rectangle(points)))
                else:
                    shapes.append((layer, ("POLYGON",) + tuple(points)))
            elif word in ("WIDTH", "CLASS"):
                pass
            else:
                fail(f"{block_lef}: {owner} has '{word}', which this check does not read")


def rectangle(points):
    x1, y1, x2, y2 = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


print(f"lef check: reading {block_lef}")
reader = LefReader(lef_tokens(read(block_lef)))
reader.parse()
if len(reader.macros) != 1:
    fail(f"{block_lef} holds {len(reader.macros)} macros, not one")
macro_name, macro = next(iter(reader.macros.items()))
if macro["size"] is None:
    fail(f"{block_lef}: macro {macro_name} has no SIZE")
lef_dbu = reader.dbu

# read the final DEF
print(f"lef check: reading {def_file}")
def_text = read(def_file)


def def_section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", def_text, re.S | re.M)
    return match.group(1) if match else None


design = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", def_text, re.M)
if not (design and units and die):
    fail(f"{def_file} lacks a DESIGN, UNITS or DIEAREA line")
def_dbu = int(units.group(1))
if def_dbu % lef_dbu:
    fail(f"DEF units {def_dbu} are not a multiple of the LEF's {lef_dbu}")
die_points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
if len(die_points) != 4:
    fail(f"{def_file}: the die is not a rectangle")
die_x1, die_y1, die_x2, die_y2 = rectangle(die_points)
scale = def_dbu // lef_dbu
width = (die_x2 - die_x1) // scale
height = (die_y2 - die_y1) // scale
pins_text = def_section("PINS")
nets_text = def_section("NETS")
special_text = def_section("SPECIALNETS")
components_text = def_section("COMPONENTS")
if pins_text is None or nets_text is None or special_text is None or components_text is None:
    fail(f"{def_file} lacks a PINS, NETS, SPECIALNETS or COMPONENTS section")

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place(points, origin, orient):
    placed = []
    for x, y in zip(points[0::2], points[1::2]):
        x, y = ORIENTATIONS[orient](x, y)
        placed.extend([(x + origin[0] - die_x1) // scale, (y + origin[1] - die_y1) // scale])
        if (x + origin[0] - die_x1) % scale or (y + origin[1] - die_y1) % scale:
            fail(f"{def_file}: a pin point is off the LEF's grid")
    return placed


def def_pin(words):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    name = words[1]
    port = []
    ports = []
    at = 2
    while at < len(words):
        if words[at] != "+":
            fail(f"{def_file}: pin {name} has '{words[at]}' where '+' was expected")
        key = words[at + 1]
        at += 2
        if key == "PORT":
            if port:
                ports.append(port)
            port = []
            continue
        rest = []
        while at < len(words) and words[at] != "+":
            rest.append(words[at])
            at += 1
        if key == "DIRECTION":
            pin["direction"] = rest[0]
        elif key == "USE":
            pin["use"] = rest[0]
        elif key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            port.append((key, rest))
        elif key in ("VIA",) or "*" in rest:
            fail(f"{def_file}: pin {name} has '{key}', which this check does not read")
    ports.append(port)
    for port in ports:
        placements = [rest for key, rest in port if key in ("PLACED", "FIXED", "COVER")]
        if len(placements) != 1:
            fail(f"{def_file}: pin {name} has a port that is not placed once")
        values = " ".join(placements[0])
        numbers = re.findall(r"-?\d+", values)
        orient = values.split()[-1]
        if len(numbers) != 2 or orient not in ORIENTATIONS:
            fail(f"{def_file}: cannot read the placement of pin {name}")
        origin = (int(numbers[0]), int(numbers[1]))
        for key, rest in port:
            if key not in ("LAYER", "POLYGON"):
                continue
            layer = rest[0]
            options = rest[1:]
            while options and options[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                options = options[2:]
            points = [int(value) for value in re.findall(r"-?\d+", " ".join(options))]
            if key == "LAYER":
                pin["shapes"].append((layer, rectangle(place(points, origin, orient))))
            else:
                pin["shapes"].append((layer, ("POLYGON",) + tuple(place(points, origin, orient))))
    return name, pin


layout_pins = {}
for statement in pins_text.split(";"):
    words = statement.split()
    if words:
        if words[0] != "-":
            fail(f"{def_file}: cannot read the pin statement '{' '.join(words[:6])}'")
        name, pin = def_pin(words)
        layout_pins[name] = pin

# collect the layers that the layout draws on
used_layers = set()
for text in (nets_text, special_text):
    used_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)", text))
    used_layers.update(re.findall(r"\+ (?:RECT|POLYGON) (\w+)", text))
vias_text = def_section("VIAS") or ""
for layers in re.findall(r"\+ LAYERS (\w+) (\w+) (\w+)", vias_text):
    used_layers.update(layers)
for pin in layout_pins.values():
    used_layers.update(layer for layer, _ in pin["shapes"])
masters = set(re.findall(r"^\s*- \S+ (\S+)", components_text, re.M))
master_layers = defaultdict(set)
for lef in cell_lefs:
    current = None
    for line in read(lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
            master_layers[current]
        elif len(words) >= 2 and words[0] == "LAYER" and current:
            master_layers[current].add(words[1])
missing = sorted(master for master in masters if master not in master_layers)
if cell_lefs and missing:
    fail(f"no cell LEF holds {', '.join(missing[:5])}")
for master in masters:
    used_layers.update(master_layers.get(master, ()))
unknown = sorted(used_layers - set(layer_order))
if unknown:
    fail(f"{def_file} uses layers that {tech_lef} lacks: {', '.join(unknown)}")
used_metals = [layer for layer in metals if layer in used_layers]
print(f"lef check: {design.group(1)}, die {width / lef_dbu:.3f} x {height / lef_dbu:.3f} um, "
      f"{len(layout_pins)} pins, {len(masters)} masters; the layout uses {', '.join(used_metals)}")

# compare name and size
if macro_name != design.group(1):
    problem(f"macro {macro_name} against design {design.group(1)}")
if macro["size"] != (width, height):
    problem(f"SIZE {macro['size'][0] / lef_dbu} BY {macro['size'][1] / lef_dbu} against the die's "
            f"{width / lef_dbu} by {height / lef_dbu} um")
else:
    print(f"lef check: SIZE {width / lef_dbu} BY {height / lef_dbu} matches the die")


# compare the pins
def shift(shape):
    layer, box = shape
    if box[0] == "POLYGON":
        values = list(box[1:])
        for index in range(len(values)):
            values[index] += macro["origin"][index % 2]
        return (layer, ("POLYGON",) + tuple(values))
    dx, dy = macro["origin"]
    return (layer, (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy))


def edges(box):
    if box[0] == "POLYGON":
        xs, ys = box[1::2], box[2::2]
        box = (min(xs), min(ys), max(xs), max(ys))
    touched = []
    if box[0] <= 0:
        touched.append("west")
    if box[2] >= width:
        touched.append("east")
    if box[1] <= 0:
        touched.append("south")
    if box[3] >= height:
        touched.append("north")
    outside = box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height
    return touched, outside


abstract_pins = macro["pins"]
for name in sorted(set(layout_pins) - set(abstract_pins)):
    problem(f"pin {name} of the layout is not in the LEF")
for name in sorted(set(abstract_pins) - set(layout_pins)):
    problem(f"pin {name} of the LEF is not in the layout")
placement = Counter()
for name in sorted(set(layout_pins) & set(abstract_pins)):
    layout_pin = layout_pins[name]
    abstract_pin = abstract_pins[name]
    for key in ("direction", "use"):
        if layout_pin[key] != abstract_pin[key]:
            problem(f"pin {name} {key} {abstract_pin[key]} against the layout's {layout_pin[key]}")
    abstract_shapes = sorted(shift(shape) for shape in abstract_pin["shapes"])
    layout_shapes = sorted(layout_pin["shapes"])
    if abstract_shapes != layout_shapes:
        extra = [shape for shape in abstract_shapes if shape not in layout_shapes]
        lost = [shape for shape in layout_shapes if shape not in abstract_shapes]
        detail = extra[:1] or lost[:1]
        problem(f"pin {name}: {len(extra)} shapes only in the LEF and {len(lost)} only in the layout, "
                f"for example {detail[0][0]} {[value / lef_dbu for value in detail[0][1] if value != 'POLYGON']}"
                if detail else f"pin {name}: shapes differ in count")
    pin_edges = set()
    for layer, box in abstract_shapes:
        touched, outside = edges(box)
        if outside:
            problem(f"pin {name} has a {layer} shape outside the die")
        pin_edges.update(touched)
        if layer in empty_layers:
            problem(f"pin {name} has a shape on {layer}")
    layers = sorted({layer for layer, _ in abstract_shapes})
    if abstract_pin["use"] == "SIGNAL" and not pin_edges:
        problem(f"signal pin {name} reaches no die edge")
    placement[(" and ".join(sorted(pin_edges)) or "inside", "+".join(layers), abstract_pin["use"].lower())] += 1
for (edge, layers, use), count in sorted(placement.items()):
    print(f"lef check: {count:4d} {use} pins, {edge}, on {layers}")

# check the obstructions


def covered_area(boxes):
    boxes = [(max(b[0], 0), max(b[1], 0), min(b[2], width), min(b[3], height)) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        length = 0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                length += high - low
                reach = high
            elif high > reach:
                length += high - reach
                reach = high
        area += length * (right - left)
    return area


obstructions = defaultdict(list)
for layer, box in macro["obs"]:
    if box[0] == "POLYGON":
        fail(f"{block_lef}: an obstruction on {layer} is a polygon, which this check does not read")
    obstructions[layer].append(shift((layer, box))[1])
    if layer not in layer_order:
        problem(f"obstruction on {layer}, which {tech_lef} lacks")
for layer in empty_layers:
    if layer in obstructions:
        problem(f"obstruction on {layer}, which the chip's straps need")
    if layer in used_layers:
        problem(f"the layout itself draws on {layer}")
die_area = width * height
for layer in blocked_layers:
    if layer not in used_layers:
        state = "blocked" if layer in obstructions else "not blocked"
        print(f"lef check: {layer} unused by the layout, {state}")
        continue
    pin_boxes = [shift(shape)[1] for pin in abstract_pins.values() for shape in pin["shapes"]
                 if shape[0] == layer and shape[1][0] != "POLYGON"]
    open_area = die_area - covered_area(obstructions[layer] + pin_boxes)
    if open_area:
        problem(f"{layer} is used by the layout but {open_area / lef_dbu**2:.3f} um2 of the die is open on it")
    else:
        print(f"lef check: {layer} blocked over the whole die by {len(obstructions[layer])} obstructions")
if not any(layer in empty_layers for layer, _ in macro["obs"]) and not any(
        shape[0] in empty_layers for pin in abstract_pins.values() for shape in pin["shapes"]):
    print(f"lef check: nothing on {', '.join(empty_layers)}")

if problems:
    print(f"lef check: FAILED, {len(problems)} problems")
    sys.exit(1)
print(f"lef check: PASS {macro_name}, {len(abstract_pins)} pins match the layout in name, direction, use, "
      f"layer, edge and shape")
