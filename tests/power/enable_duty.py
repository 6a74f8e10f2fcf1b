import sys

# DUTY lines of the bind module: name, root clock, flops, edges with the enable high, edges of the bank's clock
banks = []
totals = {}
gates = []
with open(sys.argv[1]) as log:
    for line in log:
        fields = line.split()
        if len(fields) != 6 or fields[0] != "DUTY":
            continue
        name, clock, flops, enabled, edges = fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])
        if flops < 0:
            gates.append((name.split(".", 1)[-1].removesuffix(".u_duty"), enabled, edges))
        elif flops == 0:
            totals[name] = (enabled, edges)
        else:
            banks.append((name, clock, flops, enabled, edges))

if "clk_core" not in totals or "clk_obs" not in totals or not banks:
    sys.exit("no duty figures in " + sys.argv[1])

# a regional clock runs on the core edges where its gate's enable was high
print(f"{'clock':10} {'running':>8} {'edges':>10}")
for name, (enabled, edges) in totals.items():
    print(f"{name:10} {100.0 * enabled / edges:7.1f}% {edges:10d}")
print()
print(f"{'bank':24} {'clock':8} {'flops':>5} {'loads':>6} {'clock edges':>11} {'of running':>10} {'of all':>7}")
for name, clock, flops, enabled, edges in banks:
    root = "clk_obs" if clock == "clk_obs" else "clk_core"
    print(f"{name:24} {clock:8} {flops:5d} {enabled:6d} {edges:11d} {100.0 * enabled / edges:9.2f}% "
          f"{100.0 * enabled / totals[root][1]:6.2f}%")

if gates:
    print()
    print(f"{'clock gate':56} {'open':>8} {'edges':>8} {'open':>7}")
    for name, enabled, edges in sorted(gates):
        print(f"{name:56} {enabled:8d} {edges:8d} {100.0 * enabled / max(edges, 1):6.2f}%")
