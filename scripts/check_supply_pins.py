# klayout -zz -rd gds=block.gds -rd lef=block.lef -rd lyt=platform/KLayout/asap7.lyt -r scripts/check_supply_pins.py
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb


def stop(message):
    print(f"check_supply_pins: error: {message}")
    sys.exit(1)


for name in ("gds", "lef", "lyt"):
    if name not in globals():
        stop(f"no {name} given (-rd {name}=...)")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as problem:
        stop(f"cannot read {path}: {problem}")


# GDS layer of each LEF layer, from the LEF/DEF map of the platform's KLayout technology
found = re.search(r"<lefdef>.*?<layer-map>layer_map\(([^)]*)\)</layer-map>", read_text(lyt), re.S)
if not found:
    stop(f"{lyt} has no LEF/DEF layer map")
gds_layers = {}
for entry in found.group(1).split(";"):
    item = re.fullmatch(r"'(\w+)(\.\w+)? : (\d+)/(\d+)'", entry.strip())
    if not item:
        stop(f"layer map entry {entry} in {lyt} not understood")
    if item.group(2) is None:
        gds_layers[item.group(1)] = (int(item.group(3)), int(item.group(4)))

# supply pins of the abstract: {pin: {layer: [rect in um]}}
macro = None
supplies = {}
pin = None
use = None
layer = None
shapes = {}
for number, line in enumerate(read_text(lef).splitlines(), 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "PIN":
        pin, use, layer, shapes = words[1], None, None, {}
    elif pin is None:
        continue
    elif words[0] == "END" and words[1:2] == [pin]:
        if use in ("POWER", "GROUND"):
            supplies[pin] = shapes
        pin = None
    elif words[0] == "USE":
        use = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        try:
            rect = [float(value) for value in words[1:5]]
        except ValueError:
            stop(f"{lef}:{number} not understood: {line.strip()}")
        if layer is None or words[5:6] != [";"]:
            stop(f"{lef}:{number} not understood: {line.strip()}")
        shapes.setdefault(layer, []).append(rect)
    elif words[0] not in ("DIRECTION", "SHAPE", "PORT", "END"):
        stop(f"{lef}:{number} not understood inside pin {pin}: {line.strip()}")
if macro is None:
    stop(f"{lef} has no macro")
if not supplies:
    stop(f"{lef} has no supply pins")

layout = kdb.Layout()
try:
    layout.read(gds)
except Exception as problem:
    stop(f"cannot read {gds}: {str(problem).splitlines()[0]}")
top = layout.cell(macro)
if top is None:
    stop(f"{gds} has no cell {macro}")
dbu = layout.dbu

# Each supply pin must cover exactly the straps of its net on its layer. The straps are the
# top cell's own shapes that carry the net name, as the DEF reader writes them.
failures = 0
for name in sorted(supplies):
    for layer_name, rects in sorted(supplies[name].items()):
        if layer_name not in gds_layers:
            stop(f"pin {name} is on {layer_name}, which has no GDS layer in {lyt}")
        index = layout.find_layer(*gds_layers[layer_name])
        pins = kdb.Region()
        for left, bottom, right, top_edge in rects:
            pins.insert(kdb.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top_edge / dbu)))
        pins.merge()
        straps = kdb.Region()
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.property(1) == name and (shape.is_path() or shape.is_box() or shape.is_polygon()):
                    straps.insert(shape.polygon)
        straps.merge()
        off = pins - straps
        bare = straps - pins
        ok = not straps.is_empty() and off.is_empty() and bare.is_empty()
        failures += not ok
        boxes = [polygon.bbox() for polygon in straps.each()]
        widths = sorted({round(min(box.width(), box.height()) * dbu, 3) for box in boxes})
        lefts = sorted(box.left * dbu for box in boxes)
        pitches = sorted({round(right - left, 3) for left, right in zip(lefts, lefts[1:])})
        print(f"{'PASS' if ok else 'FAIL'}  {name:<4} {layer_name}: {straps.count()} straps, width {widths} um, "
              f"first at x {lefts[0] if lefts else '-'} um, pitch {pitches} um, "
              f"{off.count()} pin shapes off a strap, {bare.count()} straps without a pin")

if failures:
    print(f"check_supply_pins: FAIL, {failures} supply pin layers do not match the straps of {macro}")
    sys.exit(1)
print(f"check_supply_pins: PASS, {', '.join(sorted(supplies))} of {macro} lie on their straps")
