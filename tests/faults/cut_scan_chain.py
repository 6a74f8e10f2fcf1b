#!/usr/bin/env python3
# deliberate test bug: ties the scan input of the middle flop of chain 7 to the net that feeds the middle flop of
# chain 3, so chain 7 runs back into chain 3 and the tracer must report it broken
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import chains

CUT_CHAIN = 7
OTHER_CHAIN = 3

netlist = Path(sys.argv[1])
instances, aliases, drivers, traced = chains.trace_netlist(netlist)
cut_flops = traced[CUT_CHAIN][0]
other_flops = traced[OTHER_CHAIN][0]
victim = cut_flops[len(cut_flops) // 2]
source_net = instances[other_flops[len(other_flops) // 2]][1]["SI"]

text = netlist.read_text()
header = re.search(r"\s%s\s*\(" % re.escape(victim), text)
if not header:
    raise SystemExit("cut: no instance %s" % victim)
start = header.start()
end = re.compile(r";(?=\s)").search(text, start).start()
connection = ".SI(%s)" % chains.escaped(source_net)
statement, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: connection, text[start:end])
if count != 1:
    raise SystemExit("cut: no single SI connection on %s" % victim)
netlist.write_text(text[:start] + statement + text[end:])
print("cut: SI of %s (chain %d) now on %s from chain %d" % (victim, CUT_CHAIN, source_net, OTHER_CHAIN))
