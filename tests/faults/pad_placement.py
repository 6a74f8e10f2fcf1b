#!/usr/bin/env python3
# deliberate test bug: adds 1,000 um2 of placed cells (about 4.7 points of the compact core) to a placed DEF, as a
# netlist grown past the outline would
import os
import re
import sys
from pathlib import Path

MASTER = "SDFHx4_ASAP7_75t_R"
ADDED_AREA = 1000.0

lef = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
size = re.search(r"MACRO %s\b.*?SIZE ([0-9.]+) BY ([0-9.]+)" % MASTER, lef.read_text(), re.S)
if not size:
    raise SystemExit("pad_placement: %s has no size in %s" % (MASTER, lef))
count = int(ADDED_AREA / (float(size.group(1)) * float(size.group(2)))) + 1

path = Path(sys.argv[1])
text = path.read_text()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
placed = re.search(r"^\s*- \S+ \S+ \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
if not header or not placed:
    raise SystemExit("pad_placement: no COMPONENTS section with a placed cell in %s" % path)
x, y, orient = placed.groups()
added = "".join("    - pad_fill_%d %s + PLACED ( %s %s ) %s ;\n" % (index, MASTER, x, y, orient) for index in range(count))
text = text[:header.start()] + "COMPONENTS %d ;\n" % (int(header.group(1)) + count) + added + text[header.end():]
path.write_text(text)
print("pad_placement: %d cells of %s added to %s" % (count, MASTER, path))
