"""Hold a block's abstract LEF to its GDS: outline, pins, layers and obstructions."""

import argparse
import sys
from collections import defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True, help="the platform's LEF/DEF layer map")
parser.add_argument("--top", required=True)
parser.add_argument("--blocked", nargs="+", required=True, help="the layers that the abstract must block")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


def finish(summary):
    for text in failures[:30]:
        print(f"abstract {args.top}: FAIL {text}")
    if len(failures) > 30:
        print(f"abstract {args.top}: {len(failures) - 30} more failures")
    verdict = f"FAIL ({len(failures)})" if failures else "PASS"
    print(f"abstract {args.top}: {verdict} {summary}")
    sys.exit(1 if failures else 0)


# LAYER MAP
# Drawn shapes, pin shapes and pin labels of each routing layer, and the
# outline, as the GDS was streamed.
drawn, pin_shape, pin_label = {}, {}, {}
outline = None
with open(args.map) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "DIEAREA":
            outline = (layer, datatype)
        elif name == "NAME":
            pin_label[purposes.split("/")[0]] = (layer, datatype)
        elif purposes.startswith("NET,"):
            drawn[name] = (layer, datatype)
        elif purposes == "PIN,LEFPIN":
            pin_shape[name] = (layer, datatype)
metals = [name for name in drawn if name in pin_shape and name in pin_label]
if outline is None or not metals:
    fail(f"{args.map} gives no outline or no routing layers")
    finish("")

# LEF
# Units are read from the file, and every shape is held in GDS units.
lef_units = None
macro = None
size = None
origin = (0.0, 0.0)
pins = {}
obstructions = defaultdict(list)
with open(args.lef) as handle:
    section, pin, layer = None, None, None
    for line in handle:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "DATABASE" and words[1] == "MICRONS":
            lef_units = int(words[2])
        elif key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            section = "pin"
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(list)}
        elif key == "OBS":
            section = "obstruction"
        elif key == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"][layer].append(box)
            elif section == "obstruction":
                obstructions[layer].append(box)
        elif key == "POLYGON":
            fail(f"{args.lef} holds a polygon on {layer}, which this check does not read")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif key == "END" and section == "obstruction":
            section = None

if macro != args.top or size is None:
    fail(f"{args.lef} holds no macro {args.top} with a size")
    finish("")

# GDS
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
    finish("")
to_gds = round(1.0 / layout.dbu)
if lef_units is not None and lef_units % to_gds != 0 and to_gds % lef_units != 0:
    fail(f"LEF units of {lef_units} per micron do not fit the GDS unit of {layout.dbu} um")


def gds_box(box):
    x0, y0, x1, y1 = (round(value * to_gds) for value in box)
    return db.Box(x0, y0, x1, y1)


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(gds_box(box))
    region.merge()
    return region


def layer_index(pair):
    return layout.find_layer(pair[0], pair[1])


def top_shapes(pair):
    index = layer_index(pair)
    return [] if index is None else list(top.shapes(index).each())


def microns(box):
    return f"({box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f} {box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f})"


def where(region):
    box = region.bbox()
    return f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"


# OUTLINE
# One outline box in the top cell, at the LEF's origin and size.
boundaries = [shape.box for shape in top_shapes(outline) if shape.is_box()]
expected = gds_box((origin[0], origin[1], origin[0] + size[0], origin[1] + size[1]))
if len(boundaries) != 1:
    fail(f"the GDS top cell has {len(boundaries)} outline boxes on {outline[0]}/{outline[1]}, not one")
elif boundaries[0] != expected:
    fail(f"outline {microns(boundaries[0])} in the GDS, {microns(expected)} in the LEF")

# SIGNAL PINS
# Each LEF pin has its label in the GDS on its own layer, and the pin shape
# under the label equals the LEF's, to the GDS unit.
labels = defaultdict(list)
for name in metals:
    for shape in top_shapes(pin_label[name]):
        if shape.is_text():
            labels[shape.text.string].append((name, shape.text.trans.disp))
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
pin_regions = {name: region_of([]) for name in metals}
signal_shapes = {name: region_of([]) for name in metals}
signal_layers = set()
for name, pin in sorted(signal_pins.items()):
    if set(pin["shapes"]) - set(metals):
        fail(f"pin {name} lies on {sorted(set(pin['shapes']) - set(metals))}, which the GDS map does not hold")
        continue
    found = labels.get(name, [])
    if len(found) != 1:
        fail(f"pin {name} has {len(found)} labels in the GDS, not one")
        continue
    layer, point = found[0]
    if list(pin["shapes"]) != [layer]:
        fail(f"pin {name} lies on {sorted(pin['shapes'])} in the LEF and on {layer} in the GDS")
        continue
    signal_layers.add(layer)
    lef_region = region_of(pin["shapes"][layer])
    gds_region = db.Region()
    for shape in top_shapes(pin_shape[layer]):
        if shape.polygon.inside(point) or shape.polygon.bbox().contains(point):
            gds_region.insert(shape.polygon)
    gds_region.merge()
    if gds_region.is_empty():
        fail(f"pin {name}: no pin shape under its label at {point} on {layer}")
    elif not (gds_region ^ lef_region).is_empty():
        fail(f"pin {name} on {layer}: {microns(gds_region.bbox())} in the GDS, {microns(lef_region.bbox())} in the LEF")
    pin_regions[layer] += lef_region
    signal_shapes[layer] += gds_region
for name in sorted(set(labels) - set(pins)):
    fail(f"the GDS labels a pin {name} that the LEF lacks")

# SUPPLY PINS
# The supply pin shapes of each layer in the GDS, less the signal pins,
# equal the LEF's supply pins there, and each supply label lies on its own
# net's shapes.
supply_layers = set()
for name, pin in supply_pins.items():
    supply_layers.update(pin["shapes"])
for layer in metals:
    lef_region = region_of([box for pin in supply_pins.values() for box in pin["shapes"].get(layer, [])])
    gds_region = db.Region()
    for shape in top_shapes(pin_shape[layer]):
        gds_region.insert(shape.polygon)
    gds_region.merge()
    gds_region -= signal_shapes[layer]
    difference = gds_region ^ lef_region
    if not difference.is_empty():
        fail(f"supply pins on {layer} differ between the GDS and the LEF, near {where(difference)}")
    pin_regions[layer] += lef_region
for name, pin in sorted(supply_pins.items()):
    for layer, point in labels.get(name, []):
        net_region = region_of(pin["shapes"].get(layer, []))
        if not net_region.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count():
            fail(f"the GDS label {name} at {point} on {layer} is not on the LEF's {name} shapes")
    if name not in labels:
        fail(f"supply pin {name} has no label in the GDS")

# OBSTRUCTIONS
# The LEF blocks exactly the expected layers, each over the whole outline,
# and every drawn shape of the GDS, in the top cell or below it, lies under
# an obstruction or a pin of its layer.
if sorted(obstructions) != sorted(args.blocked):
    fail(f"the LEF blocks {sorted(obstructions)}, not {sorted(args.blocked)}")
whole = db.Region(expected)
for layer, boxes in sorted(obstructions.items()):
    if not (whole - region_of(boxes)).is_empty():
        fail(f"the obstruction on {layer} leaves part of the outline open, near {where(whole - region_of(boxes))}")
used_layers = []
for layer in metals:
    index = layer_index(drawn[layer])
    if index is None or top.bbox_per_layer(index).empty():
        continue
    used_layers.append(layer)
    covered = region_of(obstructions.get(layer, [])) + pin_regions[layer]
    open_part = db.Region(top.bbox_per_layer(index)) - covered
    if open_part.is_empty():
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(index, open_part.bbox()))
    uncovered = (shapes & open_part) - covered
    if not uncovered.is_empty():
        fail(f"{layer} has drawn shapes outside the LEF's obstructions and pins, near {where(uncovered)}")

finish(
    f"outline {size[0]} x {size[1]} um, {len(signal_pins)} signal pins on {sorted(signal_layers)}, "
    f"supply pins {sorted(supply_pins)} on {sorted(supply_layers)}, obstructions on {sorted(obstructions)}, "
    f"drawn layers {used_layers}"
)
