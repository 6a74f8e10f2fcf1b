#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# spare cells stand outside the chains, and their flops are the one kind of flop without scan
SPARE = re.compile(r"^spare_\d{3}_")
SPARE_FLOP = re.compile(r"^spare_\d{3}_dff$")
SPARE_FLOP_CELL = "DFFHQNx1_ASAP7_75t_R"
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

    instances = {}
    aliases = {}
    # an escaped name ends at white space, so a semicolon inside one does not end the statement
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit("chains: cannot read statement: %s" % statement[:120])
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins) if net}
        instances[name.strip()] = (cell, connections)
    return instances, aliases


def trace(chain, instances, aliases, drivers):
    start = "scan_in[%d]" % chain
    net = "scan_out[%d]" % chain
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == start:
            break
        if net in seen:
            raise SystemExit("chains: chain %d loops at net %s" % (chain, net))
        seen.add(net)
        if net not in drivers:
            raise SystemExit("chains: chain %d is broken, net %s has no buffer, inverter or scan flop driving it"
                             % (chain, net))
        name, pin = drivers[net]
        cell, connections = instances[name]
        if SPARE.match(plain_name(name)):
            raise SystemExit("chains: chain %d passes through spare cell %s (%s), net %s"
                             % (chain, plain_name(name), cell, net))
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = connections.get("SI", "")
        elif re.match(r"(BUF|HB\d)", cell) and pin == "Y":
            net = connections.get("A", "")
        elif re.match(r"(CK)?INV", cell) and pin == "Y":
            inversions += 1
            net = connections.get("A", "")
        elif re.match(r"AND2", cell) and pin == "Y" and reaches(connections.get("B", ""), "scan_en", instances, aliases,
                                                                 drivers):
            net = connections.get("A", "")
        else:
            raise SystemExit("chains: chain %d is broken, net %s is driven by %s (%s) pin %s"
                             % (chain, net, name, cell, pin))
    flops.reverse()
    return flops, inversions


def reaches(net, port, instances, aliases, drivers):
    """True if net is driven from the port through buffers only."""
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        if net == port:
            return True
        if net not in drivers:
            return False
        name, pin = drivers[net]
        cell, connections = instances[name]
        if not (re.match(r"BUF", cell) and pin == "Y"):
            return False
        net = connections.get("A", "")
    return False


def escaped(name):
    return name + " " if name.startswith("\\") else name


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def spare_flops(instances):
    """Names of the spare flops, each named spare_NNN_dff and of the spare flop cell."""
    return sorted(name for name, (cell, _) in instances.items()
                  if SPARE_FLOP.match(plain_name(name)) and cell == SPARE_FLOP_CELL)


def spare_faults(instances):
    """Spare names on scan flops, and spare flops of another cell."""
    faults = []
    for name, (cell, _) in sorted(instances.items()):
        spare = SPARE.match(plain_name(name))
        if spare and cell.startswith("SDF"):
            faults.append("scan flop %s is named as a spare" % plain_name(name))
        elif (SPARE_FLOP.match(plain_name(name)) or (spare and FLOP_CELL.match(cell))) and cell != SPARE_FLOP_CELL:
            faults.append("spare flop %s is a %s, not a %s" % (plain_name(name), cell, SPARE_FLOP_CELL))
    return faults


def trace_netlist(path):
    instances, aliases = read_netlist(path)
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    faults = spare_faults(instances)
    if faults:
        raise SystemExit("chains: " + "; ".join(faults))
    chains = [trace(chain, instances, aliases, drivers) for chain in range(CHAINS)]

    # every flop on exactly one chain, the spare flops excepted
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    spares = set(spare_flops(instances))
    plain_flops = sorted(name for name, (cell, _) in instances.items()
                         if cell.startswith("DFF") and name not in spares)
    stitched = [flop for flops, _ in chains for flop in flops]
    errors = []
    if plain_flops:
        errors.append("%d flops without scan, first %s" % (len(plain_flops), plain_flops[0]))
    if len(stitched) != len(set(stitched)):
        errors.append("a flop sits on two chains")
    missing = sorted(scan_flops - set(stitched))
    if missing:
        errors.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))
    if errors:
        raise SystemExit("chains: " + "; ".join(errors))
    return instances, aliases, drivers, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    instances, aliases, drivers, chains = trace_netlist(arguments.netlist)
    stitched = [flop for flops, _ in chains for flop in flops]
    spares = spare_flops(instances)

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    lengths = [len(flops) for flops, _ in chains]
    inverted = [inversions % 2 for _, inversions in chains]

    # the net into the middle flop of each chain, which the testbench can hold to break the chain
    break_nets = []
    for flops, _ in chains:
        break_nets.append(instances[flops[len(flops) // 2]][1]["SI"])

    lines = [
        "localparam int CHAIN_COUNT = %d;" % CHAINS,
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};" % ", ".join(map(str, lengths)),
        "localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{%s};" % ", ".join(map(str, inverted)),
        "localparam int CHAIN_LENGTH_MAX = %d;" % max(lengths),
        "localparam int SPARE_FLOPS = %d;" % len(spares),
        "",
        "task automatic break_chain(input int chain);",
        "  case (chain)",
    ]
    for chain, net in enumerate(break_nets):
        lines.append("    %d: force dut.%s = 1'b0;" % (chain, escaped(net)))
    lines += [
        "    default: $fatal(1, \"no chain %0d\", chain);",
        "  endcase",
        "endtask",
    ]
    (out_dir / "chains.svh").write_text("\n".join(lines) + "\n")

    report = ["chain  flops  inverted  first flop  /  last flop"]
    for chain, (flops, inversions) in enumerate(chains):
        report.append("%5d  %5d  %8s  %s  /  %s" % (chain, len(flops), "yes" if inversions % 2 else "no",
                                                      flops[0], flops[-1]))
    summary = ["%d scan flops in %d chains" % (len(stitched), CHAINS), spare_line(spares)]
    report += summary + ["  %s" % plain_name(name) for name in spares]
    (out_dir / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(summary))


def spare_line(spares):
    return "%d spare flops outside the chains (spare_NNN_dff, %s)" % (len(spares), SPARE_FLOP_CELL)


if __name__ == "__main__":
    sys.exit(main())
