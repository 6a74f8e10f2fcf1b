#!/usr/bin/env python3
# deliberate test bug: moves one gain table 0.1 um east in a placed DEF, off the row grid and the M4 tracks
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = re.compile(r"^(\s*- u_gt2\.u_macro fakeregfile_128x64 \+ FIXED \( )(\d+)( \d+ \))", re.M)
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 100) + match.group(3), text)
if count != 1:
    raise SystemExit("move_macro: u_gt2.u_macro found %d times in %s" % (count, path))
path.write_text(text)
print("move_macro: u_gt2.u_macro moved 0.1 um east in %s" % path)
