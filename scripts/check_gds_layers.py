# $PYTHON_EXE scripts/check_gds_layers.py layout.gds [layer properties]
# or klayout -zz -rd gds=layout.gds [-rd properties=file] -r scripts/check_gds_layers.py
# (default layer properties: the kit's KLayout file under $FLOW_HOME)
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

REMOVED = ["V7", "M8", "V8", "M9", "V9"]


def stop(message):
    print(f"check_gds_layers: error: {message}")
    sys.exit(1)


# klayout -rd puts its variables among the globals
if "gds" in globals():
    arguments = [gds] + ([properties] if "properties" in globals() else [])
else:
    arguments = sys.argv[1:]
if not arguments:
    stop("no GDS file given")
gds = arguments[0]
if len(arguments) > 1:
    properties = arguments[1]
else:
    properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

# GDS layer numbers of the removed layers, all purposes
try:
    entries = ElementTree.parse(properties).getroot().iter("properties")
except (OSError, ElementTree.ParseError) as problem:
    stop(f"cannot read the layer properties {properties}: {problem}")
numbers = {name: set() for name in REMOVED}
for entry in entries:
    name = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", entry.findtext("name") or "")
    if not name or name.group(1) not in numbers:
        continue
    source = re.fullmatch(r"(\d+)/\d+@\d+", entry.findtext("source") or "")
    if not source:
        stop(f"unparsed layer source for {name.group(1)} in {properties}")
    numbers[name.group(1)].add(int(source.group(1)))
for name in REMOVED:
    if len(numbers[name]) != 1:
        stop(f"{properties} gives {len(numbers[name])} GDS layer numbers for {name}")

if not os.path.isfile(gds):
    stop(f"{gds} not found")
layout = kdb.Layout()
try:
    layout.read(gds)
except Exception as problem:
    stop(f"cannot read {gds}: {str(problem).splitlines()[0]}")
tops = layout.top_cells()
if not tops:
    stop(f"{gds} has no top cell")

# shapes in every cell, whether placed under the top or not
failures = 0
for name in REMOVED:
    number = numbers[name].copy().pop()
    shapes = 0
    cells = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                shapes += count
                cells.append(cell.name)
    cells = sorted(set(cells))
    if shapes:
        failures += 1
        listed = ", ".join(cells[:5]) + (", ..." if len(cells) > 5 else "")
        counted = f"{shapes} shape{'s' if shapes > 1 else ''} in {len(cells)} cell{'s' if len(cells) > 1 else ''}"
        print(f"FAIL  {name:<6} layer {number:<3} {counted}: {listed}")
    else:
        print(f"PASS  {name:<6} layer {number:<3} no shapes")

if len(tops) == 1:
    summary = f"top cell {tops[0].name}, {layout.cells()} cells"
else:
    summary = f"{len(tops)} top cells, {layout.cells()} cells"
if failures:
    print(f"check_gds_layers: FAIL, shapes on {failures} of {len(REMOVED)} removed layers, {summary}")
    sys.exit(1)
print(f"check_gds_layers: PASS, no shapes on {', '.join(REMOVED)}, {summary}")
