#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import shlex
import sys
import tomllib
from pathlib import Path

UNITS = [
    ("actuator", "u_actuator."),
    ("feed", "u_adapt.u_feed."),
    ("lanes", "u_adapt.g_lane["),
    ("basis generator", "u_adapt.u_basis."),
    ("observation FIFO", "u_obs_fifo."),
]
ENABLES = ("ren_in", "wen_in", "ce_in")


class Failure(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def plain(name):
    return name.replace("\\", "")


# sign-off's per-instance table
def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}:1: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


# sign-off's grouping: registers, and cells whose output carries a clock
def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if line.startswith("GROUP "):
            if len(fields) != 3 or fields[1] not in groups:
                raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
            groups[fields[1]].add(fields[2])
        elif line.startswith("CLOCK "):
            if len(fields) != 4:
                raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
            clocks[fields[1]] = float(fields[2])
    if not groups["sequential"] or not clocks:
        raise Failure(f"{path}: no GROUP or CLOCK lines")
    return groups, clocks


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


# liberty: pin directions of every cell, and the macros' clock energy and related pins
def read_liberty(path, detail):
    cells = {}
    cell = pin = group = None
    depth = pin_depth = 0
    values = None
    for line in read_text(path).splitlines():
        text = line.strip()
        opener = "{" in text and re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if opener:
            kind, name = opener.groups()
            depth += 1
            if kind == "cell":
                cell = cells.setdefault(name, {})
            elif kind in ("pin", "bus") and cell is not None and pin is None:
                pin = cell.setdefault(name, {"direction": None, "clock": False, "related": set(), "energy": []})
                pin_depth = depth
            elif kind in ("rise_power", "fall_power") and pin is not None:
                group = kind
        elif pin is not None:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                key, value = attribute.groups()
                if key == "direction":
                    pin["direction"] = value.strip()
                elif key == "clock":
                    pin["clock"] = value.strip() == "true"
                elif key == "related_pin":
                    pin["related"].add(value.strip())
            elif detail and group and text.startswith("values"):
                values = ""
            if values is not None:
                values += text
                if ")" in text:
                    numbers = values.split("(", 1)[1].split(")", 1)[0]
                    pin["energy"] += [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", numbers)]
                    values = None
        for _ in range(text.count("}")):
            if pin is not None and depth == pin_depth:
                pin = None
            group = None
            depth -= 1
    return cells


def read_libraries(power_dir):
    script = read_text(power_dir / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        raise Failure(f"{power_dir / 'power.tcl'}: no library list")
    cells, macros = {}, {}
    for name in shlex.split(match.group(1)):
        path = Path(name)
        if re.fullmatch(r"macro\d*\.lib", path.name):
            found = read_liberty(power_dir / path.name, True)
            macros.update(found)
        else:
            found = read_liberty(path, False)
        cells.update(found)
    if not macros:
        raise Failure(f"{power_dir / 'power.tcl'}: no macro Liberty")
    return cells, macros


# routed DEF: the master of every instance and the pins on every net
def read_def(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    masters, nets, pin_net = {}, {}, {}
    section = None
    text = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("- "):
                fields = line.split()
                masters[plain(fields[1])] = fields[2]
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    text = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                elif text is not None:
                    text += " " + stripped
                else:
                    continue
                cut = re.search(r"(^|\s)[+;]", text)
                if cut:
                    pins = [(plain(inst), pin) for inst, pin in connection.findall(text[:cut.start()])]
                    nets[name] = pins
                    for pin in pins:
                        pin_net[pin] = name
                    text = None
    if not masters or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS")
    return masters, nets, pin_net


def macro_fixed_power(config_path):
    found = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise Failure(f"missing file {path}")
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        found.update(config.get("power", {}).get("macro_mw", {}))
        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(Path(include))
    return found


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    numeric = [all(re.fullmatch(r"-?[\d.]+", str(row[i])) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, align):
        return "  ".join(f"{str(cell):>{w}}" if right and align else f"{str(cell):<{w}}"
                         for cell, w, right in zip(row, widths, numeric)).rstrip()

    lines = [title, "", rule, line(header, False), rule] + [line(row, True) for row in rows] + [rule]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power from a sign-off folder, by group and by memory port.")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--config", type=Path, help="sign-off configuration (default signoff/NAME.toml)")
    args = parser.parse_args()
    power_dir = args.signoff_dir / "power"

    report_path = args.signoff_dir / "report.json"
    report = json.loads(read_text(report_path))
    name = report.get("name")
    total_signoff = report.get("figures", {}).get("power_mw")
    if total_signoff is None:
        raise Failure(f"{report_path}: no power_mw figure")
    run_text = next((item["text"] for item in report.get("checks", report).get("power", {}).get("items", [])
                     if item.get("name") == "total"), "")

    instances = read_instances(power_dir / "instances.tsv")
    groups, clocks = read_groups(power_dir / "clocks.log")
    activity = read_activity(args.signoff_dir / "activity" / "activity.tcl")
    cells, macros = read_libraries(power_dir)
    masters, nets, pin_net = read_def(args.def_file)
    macro_mw = macro_fixed_power(args.config or Path("signoff") / f"{name}.toml")

    for instance in instances:
        if instance not in masters:
            raise Failure(f"{args.def_file}: no instance {instance}")
    connected = {inst for pins in nets.values() for inst, _ in pins}

    # groups
    sums = {key: 0.0 for key in ("views", "clock", "registers", "combinational", "fill")}
    views = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    units = {unit: 0.0 for unit, _ in UNITS} | {"other": 0.0}
    macro_count = {}
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        if cell in macros:
            sums["views"] += total
            views["internal"] += internal
            views["switching"] += switching
            views["leakage"] += leakage
            macro_count[cell] = macro_count.get(cell, 0) + 1
        elif instance in groups["clock"]:
            sums["clock"] += total
        elif instance in groups["sequential"]:
            sums["registers"] += total
            unit = next((unit for unit, prefix in UNITS if instance.startswith(prefix)), "other")
            units[unit] += total
        elif instance not in connected:
            sums["fill"] += total
        else:
            sums["combinational"] += total
    for cell in macro_count:
        if cell not in macro_mw:
            raise Failure(f"no power.macro_mw for {cell} in the configuration")
    fixed = sum(macro_mw[cell] * count for cell, count in macro_count.items())
    total = fixed + sum(sums.values())
    if abs(total - total_signoff) > 1e-3 * total_signoff:
        raise Failure(f"groups sum to {total:.3f} mW, sign-off's power_mw is {total_signoff:.3f} mW")

    # memory clock pins and their enables
    core_rate = activity.get("clk_core")
    if core_rate is None:
        raise Failure("no activity for clk_core")

    def net_activity(net):
        for inst, pin in nets[net]:
            key = pin if inst == "PIN" else f"{inst}.{pin}"
            if key in activity:
                return activity[key]
        raise Failure(f"no activity on net {net}")

    def driver(net):
        for inst, pin in nets[net]:
            if inst == "PIN":
                return inst, pin
            if cells.get(masters[inst], {}).get(pin, {}).get("direction") == "output":
                return inst, pin
        raise Failure(f"no driver on net {net}")

    # walk up through buffers and inverters to the clock gate or port
    def source(net):
        while True:
            inst, pin = driver(net)
            if inst == "PIN":
                return pin
            inputs = [name for name, data in cells[masters[inst]].items()
                      if data["direction"] == "input" and (inst, name) in pin_net]
            if len(inputs) != 1:
                return inst
            net = pin_net[(inst, inputs[0])]

    ports = []
    for instance in sorted(instances):
        cell = instances[instance][0]
        if cell not in macros:
            continue
        for pin, data in macros[cell].items():
            if not data["clock"]:
                continue
            net = pin_net.get((instance, pin))
            if net is None:
                raise Failure(f"{args.def_file}: {instance}/{pin} is on no net")
            energy = data["energy"]
            if not energy:
                raise Failure(f"no internal energy for {cell}/{pin}")
            rate, _ = net_activity(net)
            enable = next((name for name in ENABLES if pin in macros[cell].get(name, {}).get("related", ())), None)
            if enable is None:
                raise Failure(f"no enable pin of {cell} related to {pin}")
            enable_net = pin_net.get((instance, enable))
            if enable_net is None:
                raise Failure(f"{args.def_file}: {instance}/{enable} is on no net")
            _, duty = net_activity(enable_net)
            # half the toggles rise and half fall, as the timer counts them
            clock_mw = rate * sum(energy) / len(energy) * 1e-12 * 1e3
            ports.append((instance, cell, pin, net, source(net), rate / core_rate[0], enable, duty,
                          sum(energy) / len(energy), clock_mw))
    clock_pins = sum(port[-1] for port in ports)

    period = clocks.get("clk_core", 0.0) * 1e12
    print(f"{name} ({args.signoff_dir}), clk_core period {period:.1f} ps: {run_text}\n")

    by_value = {}
    for cell, count in macro_count.items():
        by_value[macro_mw[cell]] = by_value.get(macro_mw[cell], 0) + count
    count_text = ", ".join(f"{count} x {value:g}" for value, count in sorted(by_value.items(), reverse=True))
    group_rows = [
        (f"memories, fixed macro power ({count_text})", f"{fixed:.2f}"),
        ("memories, views", f"{sums['views']:.2f}"),
        ("views, clock pins", f"{clock_pins:.2f}"),
        ("views, other pins", f"{views['internal'] - clock_pins:.2f}"),
        ("views, output switching", f"{views['switching']:.2f}"),
        ("views, leakage", f"{views['leakage']:.2f}"),
        ("clock network", f"{sums['clock']:.2f}"),
        ("registers", f"{sums['registers']:.2f}"),
    ]
    group_rows += [(f"registers, {unit}", f"{value:.2f}") for unit, value in units.items()]
    group_rows += [
        ("combinational cells", f"{sums['combinational']:.2f}"),
        ("fill and tap", f"{sums['fill']:.2f}"),
        ("total", f"{total:.2f}"),
        ("sign-off's power_mw", f"{total_signoff:.2f}"),
    ]
    print(table("Power by group", ["Group", "mW"], group_rows))

    port_rows = [(instance, pin, net, gate, f"{running * 100:.1f}", enable, f"{duty * 100:.1f}", f"{energy:.3f}",
                  f"{power:.3f}") for instance, _, pin, net, gate, running, enable, duty, energy, power in ports]
    print(table("Memory clock pins", ["Instance", "Pin", "Net", "Nearest clock gate", "Clock running (%)", "Enable",
                                      "Enable high (%)", "pJ per edge", "mW"], port_rows))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_table: {failure}", file=sys.stderr)
        sys.exit(1)
