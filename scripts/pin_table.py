#!/usr/bin/env python3
# python3 scripts/pin_table.py ABSTRACT.lef RUN > doc/pins.rst
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pin_table.py ABSTRACT.lef RUN")
path, run = sys.argv[1:]
try:
    with open(path) as stream:
        text = stream.read()
except OSError as problem:
    sys.exit(f"pin_table: cannot read {path}: {problem}")

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
if not size or not macro:
    sys.exit(f"pin_table: {path} has no macro with a size")
width, height = float(size.group(1)), float(size.group(2))

# every pin with its use, direction and first shape
pins = []
for block in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    name, body = block.groups()
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    use = re.search(r"USE\s+(\w+)", body)
    shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    if not direction or not use or not shape:
        sys.exit(f"pin_table: pin {name} in {path} not understood")
    rect = [float(value) for value in shape.group(2, 3, 4, 5)]
    pins.append((name, direction.group(1).lower(), use.group(1), shape.group(1), rect))
if not pins:
    sys.exit(f"pin_table: no pins in {path}")


def side(rect):
    left, bottom, right, top = rect
    if left <= 0:
        return "west", (bottom + top) / 2
    if right >= width:
        return "east", (bottom + top) / 2
    if bottom <= 0:
        return "south", (left + right) / 2
    if top >= height:
        return "north", (left + right) / 2
    sys.exit(f"pin_table: a pin shape at {rect} is not on the edge")


# signal pins grouped by bus, side and layer, in order along each edge
groups = {}
for name, direction, use, layer, rect in pins:
    if use in ("POWER", "GROUND"):
        continue
    bus = re.sub(r"\[\d+\]$", "", name)
    edge, position = side(rect)
    key = (bus, edge, layer, direction)
    groups.setdefault(key, []).append((position, name))

order = {"west": 0, "south": 1, "east": 2, "north": 3}
rows = sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1])[0]))


def bits(names):
    indices = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for _, name in names if name.endswith("]"))
    if not indices:
        return ""
    return f"[{indices[-1]}:{indices[0]}]" if len(indices) == indices[-1] - indices[0] + 1 else f"{len(indices)} bits"


print("Block pins")
print("==========")
print()
print(f"The signal pins of ``{macro.group(1)}`` as placed in the LEF abstract of run {run}. "
      f"The block is {width:g} x {height:g} um with its origin at the south-west corner. "
      "A position is the pin centre along its edge, y on the west and east edges and x on the south and north edges. "
      "This chapter is generated from the abstract by ``scripts/pin_table.py`` and is not edited by hand.")
print()
print("Pins by bus")
print("-----------")
print()
print("The bits of a bus are interleaved with other pins, so a bus spans the range given but not every position in it.")
print()
print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - " + "\n     - ".join(["Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)"]))
for (bus, edge, layer, direction), names in rows:
    positions = [position for position, _ in names]
    cells = [f"``{bus}{bits(names)}``", direction, edge, layer, str(len(names)),
             f"{min(positions):.3f}", f"{max(positions):.3f}"]
    print("   * - " + "\n     - ".join(cells))
print()
print("Every pin")
print("---------")
print()
print(".. csv-table::")
print('   :header: "Pin", "Edge", "Layer", "Position (um)"')
print()
every = [(order[edge], position, name, edge, layer) for (bus, edge, layer, direction), names in rows
         for position, name in names]
for _, position, name, edge, layer in sorted(every):
    print(f'   "``{name}``", "{edge}", "{layer}", "{position:.3f}"')
