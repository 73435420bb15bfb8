#!/usr/bin/env python3
# python3 tests/cases/views_bad.py VIEWS CASES DESIGN
import os
import re
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: views_bad.py VIEWS CASES DESIGN")
views, cases, design = sys.argv[1:]
views = os.path.abspath(views)
lef = f"{design}.lef"
slow_lib = f"{design}.slow.lib"


def read(name):
    with open(os.path.join(views, name)) as stream:
        return stream.read()


# one folder a case, with the edited view and links to the others
def make_case(case, name, text):
    folder = os.path.join(cases, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "check"))
    for entry in os.listdir(views):
        if entry not in (name, "check", "logs"):
            os.symlink(os.path.join(views, entry), os.path.join(folder, entry))
    for entry in os.listdir(os.path.join(views, "check")):
        if entry.startswith("ports."):
            shutil.copy(os.path.join(views, "check", entry), os.path.join(folder, "check", entry))
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(text)
    print(f"views_bad: {case}: {name} edited")


def edit(text, pattern, replacement, what):
    edited, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"views_bad: no {what} to edit")
    return edited


abstract = read(lef)

# an obstruction on M8
make_case("lef_m8", lef, edit(abstract, r"^(\s*OBS\s*\n)", r"\1    LAYER M8 ;\n     RECT 0 0 1 1 ;\n",
                                "obstruction section"))

# M3 left open
make_case("obstruction_missing", lef, edit(abstract, r"^(\s*OBS\s*\n.*?)^\s*LAYER M3 ;\n\s*RECT [^\n]*\n", r"\1",
                                           "M3 obstruction"))

# the first signal pin other than a clock renamed in the abstract
clocks = re.findall(r"^clock \S+ \S+ (\S+)$", read("check/ports.slow.txt"), flags=re.M)
pins = re.findall(r"^\s*PIN (\S+)\n\s*DIRECTION (?:INPUT|OUTPUT) ;", abstract, flags=re.M)
renamed = next(name for name in pins if name not in clocks)
text, count = re.subn(r"^(\s*(?:PIN|END) )%s$" % re.escape(renamed), r"\1renamed_%s" % renamed, abstract, flags=re.M)
if count != 2:
    sys.exit(f"views_bad: pin {renamed} not found once")
make_case("pin_renamed", lef, text)


# the VDD pin moved by a quarter of the strap pitch, between the straps
def shift(block):
    return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                  lambda rect: "RECT  {:.3f} {} {:.3f} {}".format(float(rect.group(1)) + 2.0, rect.group(2),
                                                                 float(rect.group(3)) + 2.0, rect.group(4)),
                  block.group(0))


make_case("supply_shifted", lef, edit(abstract, r"^\s*PIN VDD\n.*?^\s*END VDD$", shift, "VDD pin"))


# 50 ps more on the setup check of one input and the clock-to-output of one output of the
# slow model, both ports with a figure in the block's own port timing
def later(model, port, timing_type, tables):
    start = model.find('pin("%s")' % port)
    end = model.find("pin(", start + 1)
    found = re.compile(r"timing_type : %s;.*?\n      \}" % timing_type, re.S).search(model, start, end if end > 0 else len(model))
    if start < 0 or not found:
        sys.exit(f"views_bad: no {timing_type} arc of {port} in {slow_lib}")

    def add(values):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: "{:.5f}".format(float(number.group(0)) + 50.0), values.group(2))
        return values.group(1) + numbers + values.group(3)

    block = re.sub(r"(\b(?:%s)\([^)]*\)\s*\{.*?values\()(.*?)(\);)" % "|".join(tables), add, found.group(0), flags=re.S)
    return model[:found.start()] + block + model[found.end():]


table = read("check/ports.slow.txt")
setup_port = re.search(r"^setup (\S+) ", table, flags=re.M).group(1)
output_port = re.search(r"^clock_to_output (\S+) ", table, flags=re.M).group(1)
model = later(read(slow_lib), setup_port, "setup_rising", ["rise_constraint", "fall_constraint"])
model = later(model, output_port, "rising_edge", ["cell_rise", "cell_fall"])
make_case("timing_off", slow_lib, model)

# the slow model passed off as the fast one
make_case("fast_as_slow", f"{design}.fast.lib",
          edit(read(slow_lib), r"^library \(\"?%s_slow\"?\)" % design, f"library ({design}_fast)", "slow library name"))

# one cell of the LVS netlist without its VDD connection
make_case("lvs_open", f"{design}.lvs.v", edit(read(f"{design}.lvs.v"), r"\.VDD\(VDD\),\s*", "", "VDD connection"))

# a tap cell in the logical netlist, and a slow SPEF without any net
master = re.search(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", read(f"{design}.lvs.v"), flags=re.M)
if not master:
    sys.exit(f"views_bad: no physical-only cell in {design}.lvs.v")
netlist = edit(read(f"{design}.v"), r"^endmodule", f" {master.group(1)} views_bad_tap ();\nendmodule", "end of module")
make_case("netlist_spef", f"{design}.v", netlist)
header = []
with open(os.path.join(views, f"{design}.slow.spef")) as stream:
    for line in stream:
        if line.startswith("*D_NET"):
            break
        header.append(line)
folder = os.path.join(cases, "netlist_spef")
os.remove(os.path.join(folder, f"{design}.slow.spef"))
with open(os.path.join(folder, f"{design}.slow.spef"), "w") as stream:
    stream.writelines(header)
print(f"views_bad: netlist_spef: {design}.slow.spef edited")
