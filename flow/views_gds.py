# Stream top cell against the abstract
import re
import sys

import pya

with open(lef_file) as handle:
    lef = handle.read()
macro = re.search(r"^MACRO (\S+)", lef, re.M)
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
if not macro or not size:
    print(f"views: no MACRO or SIZE in {lef_file}")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox() if tops else None
print(f"views: {gds_file} top cells {tops}, bounding box {box}")

problems = []
if tops != [macro.group(1)]:
    problems.append(f"top cells {tops}, abstract macro {macro.group(1)}")
elif abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - float(size.group(1))) > 1e-3 \
        or abs(box.height() - float(size.group(2))) > 1e-3:
    problems.append(f"bounding box {box}, abstract size {size.group(1)} by {size.group(2)}")
for problem in problems:
    print(f"views: FAIL {problem}")
if problems:
    sys.exit(1)
print(f"views: {gds_file} top cell and outline match the abstract")
