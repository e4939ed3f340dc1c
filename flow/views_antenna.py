# Abstract antenna data recounted from the stream and the netlist
import os
import re
import sys
from collections import defaultdict

import pya

platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
sram_master = os.environ["SRAM_MASTER"]
# Allow for the rounding of written values only
area_tolerance = 0.001
kit_tolerance = 1e-4

# Take the routing layers below TopMetal2 and the cuts between them, in the kit's order
layers = []
with open(os.path.join(platform, "lef", "sg13g2_tech.lef")) as handle:
    for layer, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", handle.read(), re.M):
        if kind in ("ROUTING", "CUT"):
            layers.append((layer, kind))
names = [layer for layer, _ in layers]
layers = layers[names.index("Metal1"):names.index("TopMetal2") - 1]

# Map them to the stream's drawing layers
numbers = {}
with open(os.path.join(platform, "sg13g2.map")) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] not in numbers and ("NET" in fields[1] or fields[1] == "VIA"):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))
print("views: recounting on " + " ".join(f"{layer} {numbers[layer][0]}/{numbers[layer][1]}" for layer, _ in layers))

# Read the abstract's pins, their first port shape and antenna statements
pins = {}
with open(lef_file) as handle:
    lef = handle.read()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
width, height = float(size.group(1)), float(size.group(2))
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
    if "USE SIGNAL" not in body:
        continue
    shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", body)
    written = {}
    for kind, value, layer in re.findall(r"^\s*(ANTENNA(?:PARTIALMETAL|PARTIALCUT|DIFF|GATE)AREA) (\S+)(?: LAYER (\S+))? ;", body, re.M):
        written[f"{kind} {layer}" if "PARTIAL" in kind else kind] = float(value)
    pins[pin] = {
        "direction": re.search(r"DIRECTION (\w+)", body).group(1).lower(),
        "layer": shape.group(1),
        "box": [float(shape.group(index)) for index in range(2, 6)],
        "written": written,
    }
print(f"views: {lef_file} has {len(pins)} signal pins")

# Read the kit's OXIDE1 gate and diffusion areas by cell and pin
gate_areas = defaultdict(float)
diffusion_areas = defaultdict(float)
for path in (os.path.join(platform, "lef", "sg13g2_stdcell.lef"), os.path.join(sram_dir, "lef", sram_master + ".lef")):
    with open(path) as handle:
        for cell, cell_body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", handle.read(), re.M | re.S):
            for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", cell_body, re.M | re.S):
                model = "OXIDE1"
                for line in body.splitlines():
                    words = line.split()
                    if words[:1] == ["ANTENNAMODEL"]:
                        model = words[1]
                    elif words[:1] == ["ANTENNAGATEAREA"] and model == "OXIDE1":
                        gate_areas[cell, pin] += float(words[1])
                    elif words[:1] == ["ANTENNADIFFAREA"]:
                        diffusion_areas[cell, pin] += float(words[1])

# Find the cell pins on each port's net in the supply netlist
connections = defaultdict(list)
with open(netlist_file) as handle:
    text = handle.read()
body = text[text.index(";", text.index("module ")) + 1:]
for cell, instance, pins_text in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
    if cell in ("input", "output", "inout", "wire", "assign"):
        continue
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins_text):
        connections[net.strip()].append((cell, pin, instance))
print(f"views: {netlist_file} read, {len(connections)} nets")

# Trace the stream's wiring from Metal1 to the top routing layer, without contacts, so each net stops at the cells' pins
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
extraction = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
regions = {layer: extraction.make_layer(layout.layer(*numbers[layer]), layer) for layer, _ in layers}
for layer, _ in layers:
    extraction.connect(regions[layer])
for (lower, _), (upper, _) in zip(layers, layers[1:]):
    extraction.connect(regions[lower], regions[upper])
extraction.extract_netlist()
print(f"views: traced {gds_file}")

# Compare every signal pin, probed at the centre of its port shape
problems = []
groups = defaultdict(list)
for pin, entry in sorted(pins.items()):
    x0, y0, x1, y1 = entry["box"]
    edge = "west" if x0 <= 0 else "east" if x1 >= width else "south" if y0 <= 0 else "north" if y1 >= height else "inside"
    direction = entry["direction"]
    groups[edge, direction].append(pin)
    recount = {}
    net = extraction.probe_net(regions[entry["layer"]], pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2))
    if net is None:
        problems.append(f"{pin}: no net in the stream at its port shape")
        continue
    for layer, kind in layers:
        key = f"ANTENNAPARTIAL{'METAL' if kind == 'ROUTING' else 'CUT'}AREA {layer}"
        recount[key] = extraction.shapes_of_net(net, regions[layer], True).merged().area() * layout.dbu ** 2
    cells = connections.get(pin, [])
    recount["ANTENNAGATEAREA"] = sum(gate_areas[cell, cell_pin] for cell, cell_pin, _ in cells)
    recount["ANTENNADIFFAREA"] = sum(diffusion_areas[cell, cell_pin] for cell, cell_pin, _ in cells)

    report = []
    for key, value in recount.items():
        tolerance = area_tolerance if key.startswith("ANTENNAPARTIAL") else kit_tolerance
        written = entry["written"].get(key)
        if written is None:
            problems.append(f"{pin}: no {key} in the abstract")
            continue
        if abs(written - value) > tolerance:
            problems.append(f"{pin}: {key} {written:g} in the abstract, {value:g} recounted")
        if value or written:
            label = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diffusion"}.get(key, key.split()[-1])
            report.append(f"{label} {written:g}/{value:g}")
    print(f"views: {pin} ({edge}, {direction}, {len(cells)} cell pins) {' '.join(report)}")

for (edge, direction), members in sorted(groups.items()):
    print(f"views: {len(members)} {direction} pins on the {edge} edge recounted")
for problem in problems:
    print(f"views: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"views: antenna data of all {len(pins)} signal pins agree with the stream and the netlist, "
      f"metal and cut areas within {area_tolerance} um2, gate and diffusion areas within {kit_tolerance} um2")
