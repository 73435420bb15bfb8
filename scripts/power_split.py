#!/usr/bin/env python3
"""Split the sign-off's per-instance power listing by class.

usage: power_split.py INSTANCES_TSV LIMIT_MW

Fails when the standard cells (all but the macros) take more than LIMIT_MW.
"""
import csv
import sys

CLASSES = ["macros", "tree buffers", "clock gates", "registers", "hold buffers", "other logic"]


def instance_class(name, cell):
    leaf = name.split("/")[-1]
    if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("SDF") or cell.startswith("DFF"):
        return "registers"
    if leaf.startswith("clkbuf") or leaf.startswith("delaybuf"):
        return "tree buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    return "other logic"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    limit = float(sys.argv[2])
    power = dict.fromkeys(CLASSES, 0.0)
    count = dict.fromkeys(CLASSES, 0)
    with open(sys.argv[1], newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            sys.exit("power_split: %s has no total_w column" % sys.argv[1])
        for row in reader:
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit("power_split: unparsed row %s" % row)
            kind = instance_class(row["instance"], row["cell"])
            power[kind] += total
            count[kind] += 1
    if sum(count.values()) == 0:
        sys.exit("power_split: %s lists no instance" % sys.argv[1])
    total = sum(power.values())
    print("%-14s %8s %9s" % ("class", "cells", "mW"))
    for kind in CLASSES:
        print("%-14s %8d %9.2f" % (kind, count[kind], power[kind] * 1e3))
    cells = (total - power["macros"]) * 1e3
    print("%-14s %8s %9.2f" % ("standard cells", "", cells))
    print("%-14s %8s %9.2f" % ("total", "", total * 1e3))
    verdict = "PASS" if cells <= limit else "FAIL"
    print("%s  standard_cell_power %.2f mW (at most %.2f)" % (verdict, cells, limit))
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
