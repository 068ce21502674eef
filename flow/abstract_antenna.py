# ==============================================================
# abstract_antenna.py  Antenna figures for the abstract's pins
# ==============================================================

# write_abstract_lef gives the pins no antenna figures, so a chip that
# routes to the block could not check the nets that cross its edge. Each
# signal pin gets the gate and diffusion area that its net reaches inside
# the block and the area of that net's own metal and cuts by layer.

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("abstract")
parser.add_argument("output")
args = parser.parse_args()


def fail(message):
    sys.exit("abstract_antenna.py: " + message)


db = odb.dbDatabase.create()
odb.read_db(db, args.odb_file)
block = db.getChip().getBlock()
microns = db.getTech().getDbUnitsPerMicron()
square = float(microns * microns)


def add_area(areas, layer, area):
    areas[layer.getName()] = areas.get(layer.getName(), 0.0) + area


# Gate and diffusion area at the cell pins
def pin_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _ in mterm.getDiffArea():
            diffusion += area
        if not iterm.isInputSignal():
            continue
        if mterm.hasDefaultAntennaModel():
            for area, _ in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
        elif not mterm.getDiffArea():
            fail(f"{iterm.getInst().getName()}/{mterm.getName()} has neither gate nor diffusion area")
    return gate, diffusion


# Routed metal and cuts by layer
# Wire rectangles are summed as they are stored, so the small overlaps
# at bends count twice and the figures err high.
def wire_areas(net, bterm):
    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        fail(f"net {net.getName()} holds a block via")
                    for box in via.getBoxes():
                        if box.getTechLayer().getType() == "CUT":
                            add_area(cut, box.getTechLayer(), box.getDX() * box.getDY() / square)
                else:
                    add_area(metal, shape.getTechLayer(), shape.getDX() * shape.getDY() / square)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add_area(metal, box.getTechLayer(), box.getDX() * box.getDY() / square)
    return metal, cut


# Figures by pin
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    gate, diffusion = pin_areas(net)
    if bterm.getIoType() == "INPUT" and gate == 0.0:
        fail(f"input {bterm.getName()} reaches no gate")
    if bterm.getIoType() == "OUTPUT" and diffusion == 0.0:
        fail(f"output {bterm.getName()} has no driver diffusion")
    metal, cut = wire_areas(net, bterm)
    lines = []
    for layer in sorted(metal):
        lines.append(f"ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
    for layer in sorted(cut):
        lines.append(f"ANTENNAPARTIALCUTAREA {cut[layer]:.4f} LAYER {layer} ;")
    if diffusion > 0.0:
        lines.append(f"ANTENNADIFFAREA {diffusion:.4f} ;")
    if gate > 0.0:
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"ANTENNAGATEAREA {gate:.4f} ;")
    figures[bterm.getName()] = lines

# Lines after each pin's USE statement
with open(args.abstract) as source:
    text = source.read().split("\n")
result = []
pin = None
placed = set()
for line in text:
    result.append(line)
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
        continue
    if pin is not None and re.match(r"^    USE ", line):
        if pin in figures:
            result.extend("    " + item for item in figures[pin])
            placed.add(pin)
        pin = None

missing = sorted(set(figures) - placed)
if missing:
    fail(f"{len(missing)} pins not found in {args.abstract}, first {missing[0]}")

with open(args.output, "w") as target:
    target.write("\n".join(result))
print(f"INFO abstract_antenna: antenna figures on {len(placed)} pins")
