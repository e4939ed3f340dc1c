# Antenna data and obstruction of the abstract
import os
import re
import sys

import odb

name = os.environ["VIEW_NAME"]
views = os.environ["VIEWS"]
work = os.environ["VIEW_WORK"]

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(os.environ["BUILD"], "final.odb"))
block = db.getChip().getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()


def um(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom >= top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area / (dbu * dbu)


# Take the block's layers, Metal1 up to the top routing layer, with the cuts between them
top_level = db.getTech().findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
metals = []
cuts = []
for layer in db.getTech().getLayers():
    if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= top_level:
        metals.append(layer.getName())
    elif layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer() \
            and 1 <= layer.getLowerLayer().getRoutingLevel() and layer.getUpperLayer().getRoutingLevel() <= top_level:
        cuts.append(layer.getName())
print(f"views: antenna areas on {' '.join(metals)} and {' '.join(cuts)}")

# Count each signal pin's gates, diffusion and wiring on its net
patch_opcode = 14
antenna = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    shapes = {layer: [] for layer in metals + cuts}
    pin_layer = None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_layer = box.getTechLayer().getName()
            shapes[pin_layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Sum the cell pins' areas from the kit's abstracts, OXIDE1 gates and every pin's diffusion
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getMaster().getType() == "BLOCK":
            sys.exit(f"views: pin {bterm.getName()} reaches macro pin {iterm.getName()}, whose inner wiring is not counted")
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        for layer, rect in iterm.getGeometries():
            if layer.getName() in shapes:
                shapes[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    # Add the routed segments and every layer of each via
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        shapes[box.getTechLayer().getName()].append(
                            (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                else:
                    shapes[shape.getTechLayer().getName()].append(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

        # Add the patches, which the path iterator skips. The decoder gives each patch's layer and origin, but its
        # getRect has no Python binding, so the offsets are read from the wire's data after each patch opcode.
        offsets = [[wire.getData(index + step) for step in range(4)]
                   for index in range(wire.length()) if wire.getOpcode(index) & 0x1f == patch_opcode]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        patches = 0
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                x, y, _ = decoder.getPoint_ext()
            elif opcode == odb.dbWireDecoder.RECT:
                if patches < len(offsets):
                    left, bottom, right, top = offsets[patches]
                    shapes[decoder.getLayer().getName()].append((x + left, y + bottom, x + right, y + top))
                patches += 1
            opcode = decoder.next()
        if patches != len(offsets):
            sys.exit(f"views: net {net.getName()} has {patches} patches, {len(offsets)} in its wire data")

    antenna[bterm.getName()] = {
        "layer": pin_layer,
        "gate": gate,
        "diffusion": diffusion,
        "areas": {layer: union_area(rects) for layer, rects in shapes.items()},
    }

# Read the abstract that OpenROAD wrote
with open(os.path.join(work, f"{name}_bare.lef")) as handle:
    lines = handle.read().splitlines()

# Give each signal pin its antenna data ahead of its ports, with zeros written out
result = []
pin = None
written = set()
for line in lines:
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    if pin in antenna and line.strip() == "PORT" and pin not in written:
        entry = antenna[pin]
        for layer in metals:
            result.append(f"    ANTENNAPARTIALMETALAREA {um(entry['areas'][layer])} LAYER {layer} ;")
        for layer in cuts:
            result.append(f"    ANTENNAPARTIALCUTAREA {um(entry['areas'][layer])} LAYER {layer} ;")
        result.append(f"    ANTENNADIFFAREA {um(entry['diffusion'])} LAYER {entry['layer']} ;")
        result.append("    ANTENNAMODEL OXIDE1 ;")
        result.append(f"      ANTENNAGATEAREA {um(entry['gate'])} LAYER {entry['layer']} ;")
        written.add(pin)
    result.append(line)
missing = sorted(set(antenna) - written)
if missing:
    sys.exit(f"views: the abstract has no pin for {' '.join(missing)}")

# Block Metal1 to the top routing layer over the whole outline, in place of the occupied area
start = result.index("  OBS")
end = result.index("  END", start)
outline = f"0 0 {um(die.dx() / dbu)} {um(die.dy() / dbu)}"
obstruction = ["  OBS"]
for layer in metals:
    obstruction += [f"    LAYER {layer} ;", f"     RECT  {outline} ;"]
result[start:end] = obstruction
with open(os.path.join(views, f"{name}.lef"), "w") as handle:
    handle.write("\n".join(result) + "\n")
print(f"views: wrote antenna data for {len(written)} signal pins and obstructions over {outline} um")

# Show the pins with the most wiring
for pin in sorted(antenna, key=lambda pin: -sum(antenna[pin]["areas"].values()))[:4]:
    entry = antenna[pin]
    areas = " ".join(f"{layer} {um(area)}" for layer, area in entry["areas"].items() if area)
    print(f"views: {pin} gate {um(entry['gate'])} diffusion {um(entry['diffusion'])} um2, {areas}")
