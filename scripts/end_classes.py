import re
import sys

# groups the ends that failing_ends.tcl lists into the classes of the run records, and prints each class's count
# and worst path; an end that no class takes is an error, so that no class is missed

CLASSES = [
    ("fabric to core", lambda s, e, lc, cc: lc == "clk_fabric" and cc == "clk_core"),
    ("core to fabric", lambda s, e, lc, cc: lc == "clk_core" and cc == "clk_fabric"),
    ("gate enable", lambda s, e, lc, cc: re.search(r"u_cg_\w+\.u_icg/ENA$", e)),
    ("transmit input port", lambda s, e, lc, cc: re.match(r"tx_\w+(\[\d+\])?$", s)),
    ("transmit output port", lambda s, e, lc, cc: re.match(r"tx_\w+(\[\d+\])?$", e)),
    ("other port", lambda s, e, lc, cc: "/" not in s or "/" not in e),
    ("macro read", lambda s, e, lc, cc: re.search(r"\.u_macro/", s)),
    ("macro write", lambda s, e, lc, cc: re.search(r"\.u_macro/", e)),
    ("actuator square", lambda s, e, lc, cc: re.search(r"u_actuator\.square_", e)),
    ("actuator multiply", lambda s, e, lc, cc: re.search(r"u_actuator\..*u_cmul\.", e)),
    ("actuator sum", lambda s, e, lc, cc: re.search(r"u_actuator\.(sum_|partial_|carry_|save_)", e)),
    ("actuator round and saturate", lambda s, e, lc, cc: re.search(r"u_actuator\.(rounded_|result_|out_)", e)),
    ("actuator other", lambda s, e, lc, cc: e.startswith("u_actuator.")),
    ("lane multiply", lambda s, e, lc, cc: re.search(r"u_lane\.(rr|ii|ri|ir)_", e)),
    ("lane accumulate", lambda s, e, lc, cc: re.search(r"u_lane\.", e)),
    ("basis multiply", lambda s, e, lc, cc: re.search(r"u_basis\.product", e)),
    ("basis terms", lambda s, e, lc, cc: re.search(r"u_basis\.", e)),
    ("adaptation other", lambda s, e, lc, cc: e.startswith("u_adapt.")),
    ("solve multiply", lambda s, e, lc, cc: re.search(r"u_solve\.u_mul\.", e)),
    ("solve add", lambda s, e, lc, cc: re.search(r"u_solve\.u_add\.", e)),
    ("solve other", lambda s, e, lc, cc: e.startswith("u_solve.")),
    ("control", lambda s, e, lc, cc: re.match(r"u_(sequencer|core_regs|axi_regs|obs_fifo|capture)", e)),
]

ends_file = sys.argv[1]
below = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0

classes = {}
with open(ends_file) as ends:
    header = ends.readline().rstrip("\n").split("\t")
    if header[:5] != ["slack_ps", "launch", "capture", "start", "end"]:
        sys.exit(f"end classes: {ends_file} has no header")
    for line in ends:
        slack, launch, capture, start, end, depth = line.rstrip("\n").split("\t")
        slack = float(slack)
        if slack >= below:
            continue
        for name, rule in CLASSES:
            if rule(start, end, launch, capture):
                break
        else:
            sys.exit(f"end classes: no class for {start} -> {end}")
        count, worst = classes.get(name, (0, None))
        if worst is None or slack < worst[0]:
            worst = (slack, start, end, depth)
        classes[name] = (count + 1, worst)

print(f"{'class':30s} {'ends':>6s} {'worst ps':>9s}  worst path (logic depth)")
for name, _ in CLASSES:
    if name in classes:
        count, (slack, start, end, depth) = classes[name]
        print(f"{name:30s} {count:6d} {slack:9.1f}  {start} -> {end} ({depth})")
print(f"{'total':30s} {sum(c for c, _ in classes.values()):6d}")
