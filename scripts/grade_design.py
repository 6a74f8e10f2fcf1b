import json
import sys

# writes the design file of a speed grade from design.json, with the grade's clock periods in ns; the fabric and
# observation periods are exactly twice the core's, as in the constraints

core_period_ns = {"1474.56": 0.6781}

grade = sys.argv[1]
design = json.load(open("design.json"))
core = core_period_ns[grade]
periods = {"clk_core": core, "clk_fabric": round(2 * core, 4), "clk_obs": round(2 * core, 4)}
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
json.dump(design, sys.stdout, indent=2)
print()
