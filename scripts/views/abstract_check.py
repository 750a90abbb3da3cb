#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the platform's KLayout technology file")
parser.add_argument("--top", default="privet_ulc")
args = parser.parse_args()

failures = []


def fail(text):
    print(f"FAIL abstract: {text}")
    sys.exit(1)


# LEF
def read_lef(path):
    size = None
    pins = {}
    pin = layer = None
    in_port = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin and in_port and words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            pins[pin]["shapes"].append((layer, box))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif words[0] == "END" and len(words) == 1:
            in_port = False
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins


# DEF
def read_def(path):
    die = None
    pins = {}
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if line.startswith("PINS"):
                break
        statement = ""
        for line in text:
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            name = re.match(r"\s*-\s+(\S+)", statement).group(1)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not place:
                fail(f"pin {name} of {path} is not placed")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                fail(f"pin {name} of {path} has orientation {orientation}, which this check does not turn")
            shapes = [(layer, (int(x1) + x, int(y1) + y, int(x2) + x, int(y2) + y)) for layer, x1, y1, x2, y2 in
                      re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1), "shapes": shapes}
            statement = ""
    if die is None or not pins:
        fail(f"no die area or no pins in {path}")
    return die, pins


# GDS
def read_gds(path, numbers):
    import klayout.db as db
    options = db.LoadLayoutOptions()
    wanted = db.LayerMap()
    for index, (layer, datatype) in enumerate(sorted(set(numbers.values()))):
        wanted.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = wanted
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(args.top)
    if cell is None:
        fail(f"no cell {args.top} in {path}")
    scale = layout.dbu * 1000
    labels, boxes = defaultdict(list), defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                labels[(info.layer, info.datatype)].append(
                    (shape.text.string, round(shape.text.x * scale), round(shape.text.y * scale)))
            elif shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                net = shape.property(1)
                boxes[(info.layer, info.datatype)].append(
                    (net, (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))))
    return labels, boxes


mapping = {}
for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", open(args.layers).read()):
    mapping[name] = (int(layer), int(datatype))

lef_size, lef_pins = read_lef(args.lef)
die, def_pins = read_def(args.def_file)

# OUTLINE AND PINS
if lef_size != die:
    failures.append(f"LEF size {lef_size} nm against the DEF die {die} nm")
for name in sorted(set(lef_pins) ^ set(def_pins)):
    failures.append(f"pin {name} only in the {'LEF' if name in lef_pins else 'DEF'}")
for name in sorted(set(lef_pins) & set(def_pins)):
    lef, placed = lef_pins[name], def_pins[name]
    for key in ("direction", "use"):
        if lef[key] != placed[key]:
            failures.append(f"pin {name}: {key} {lef[key]} in the LEF, {placed[key]} in the DEF")
    if sorted(lef["shapes"]) != sorted(placed["shapes"]):
        failures.append(f"pin {name}: LEF shapes {sorted(lef['shapes'])[:2]} against DEF {sorted(placed['shapes'])[:2]}")

# GDS LABELS
layers = {shape[0] for pin in lef_pins.values() for shape in pin["shapes"]}
numbers = {}
for layer in layers:
    for suffix in ("PIN", "LABEL"):
        if f"{layer}.{suffix}" not in mapping:
            fail(f"no {layer}.{suffix} layer in {args.layers}")
        numbers[(layer, suffix)] = mapping[f"{layer}.{suffix}"]
labels, boxes = read_gds(args.gds, numbers)
for name, pin in sorted(lef_pins.items()):
    for layer in sorted({shape[0] for shape in pin["shapes"]}):
        rects = sorted(box for shape_layer, box in pin["shapes"] if shape_layer == layer)
        drawn = sorted(box for net, box in boxes[numbers[(layer, "PIN")]] if net == name)
        if drawn != rects:
            failures.append(f"pin {name}: GDS pin shapes on {layer} {drawn[:2]} against the LEF's {rects[:2]}")
        inside = [(x, y) for text, x, y in labels[numbers[(layer, "LABEL")]] if text == name
                  and any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects)]
        if not inside:
            failures.append(f"pin {name}: no GDS label on {layer} inside its LEF shapes")

signal = sum(pin["use"] == "SIGNAL" for pin in lef_pins.values())
supply = len(lef_pins) - signal
shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
if failures:
    for line in failures[:20]:
        print(f"  {line}")
    fail(f"{len(failures)} differences between {args.lef}, the DEF and the GDS")
print(f"PASS abstract: {signal} signal and {supply} supply pins, {shapes} shapes on "
      f"{', '.join(sorted(layers))}, equal in the LEF, the DEF and the GDS; size {lef_size[0] / 1000} x {lef_size[1] / 1000} um")
