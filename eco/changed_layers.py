"""Routing layers that differ between two DEF files of one design.

Usage: changed_layers.py START.def FINAL.def

Each regular net's wiring is read as a set of segments and vias. A net whose set differs is counted as rerouted,
and every metal layer and via of the segments that were added or removed is counted as changed. Exits 1 if either
file has no NETS section or a routing statement that cannot be read.
"""

import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)")


def read_nets(path):
    nets = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"changed layers: no NETS section in {path}")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            if statement:
                sys.exit(f"changed layers: cannot read '{statement[:60]}' in {path}")
            continue
        name = statement.split()[1]
        wiring = set()
        for part in re.split(r"(?=\b(?:ROUTED|NEW)\b)", statement):
            found = SEGMENT.match(part.strip())
            if not found:
                continue
            layer, rest = found.groups()
            rest = " ".join(rest.split())
            via = re.search(r"\b(VIA\w+|\w+_\w+_\w+)\s*$", rest)
            wiring.add((layer, rest, via.group(1) if via else None))
        nets[name] = wiring
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    rerouted = 0
    layers = collections.Counter()
    vias = collections.Counter()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, set())
        after = final.get(name, set())
        if before == after:
            continue
        rerouted += 1
        for layer, rest, via in before ^ after:
            if via:
                vias[via] += 1
            else:
                layers[layer] += 1
    print(f"changed layers: {rerouted} nets with other wiring, of {len(final)}")
    print("changed layers: wire segments added or removed by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print("changed layers: vias added or removed by kind: "
          + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))


if __name__ == "__main__":
    main()
