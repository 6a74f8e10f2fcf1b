#!/usr/bin/env python3
"""Judge the logs of testbench runs with tests/saturation/stale_sum.sv bound into the actuator.

The planted fault clip_without_valid differs from the RTL only at an actuator edge where the saturation stage holds a
clipped sum while its valid is low. A refused or absent sample enters the input register as zero and every table read
of its slot is qualified by its valid, so such a sum can only be left by a sample that was already in the pipeline
when a core reset began: a core reset clears the valids but not the data. Such a sum leaves the saturation stage
within the eight edges that a sample takes from the input register to that stage. This script fails a log with a
clipped sum and valid low that is not within MAX_DISTANCE edges after the end of a core reset, or before the first
one, and a log whose monitor lines are missing, unparsed or do not add up.

usage: stale_check.py LOG [LOG ...]
"""

import re
import sys

MAX_DISTANCE = 8

EDGE = re.compile(r"STALE actuator edge (\d+), (-?\d+) edges after the end of a core reset")
TOTAL = re.compile(r"STALE (\d+) edges with a clipped sum and valid low, (\d+) with a valid clipped sum, "
                   r"of (\d+) actuator edges")


def check(path):
    errors = []
    distances = []
    totals = []
    with open(path) as log:
        for line in log:
            line = line.strip()
            if "STALE" not in line:
                continue
            edge = EDGE.search(line)
            total = TOTAL.search(line)
            if edge:
                distance = int(edge.group(2))
                distances.append(distance)
                if distance < 1 or distance > MAX_DISTANCE:
                    errors.append(f"clipped sum with valid low at actuator edge {edge.group(1)}, "
                                  + ("before any core reset" if distance < 0 else
                                     f"{distance} edges after the end of a core reset"))
            elif total:
                totals.append(tuple(int(value) for value in total.groups()))
            else:
                errors.append(f"unparsed monitor line: {line}")
    if len(totals) != 1:
        errors.append(f"{len(totals)} summary lines of the monitor, expected 1")
        summary = "no summary"
    else:
        stale, clipped, edges = totals[0]
        if stale != len(distances):
            errors.append(f"the summary counts {stale} edges, the log lists {len(distances)}")
        if edges == 0:
            errors.append("the monitor saw no actuator edge")
        summary = f"{stale} edges with a clipped sum and valid low, {clipped} valid clipped sums, of {edges} edges"
    return summary, errors


def main(paths):
    if not paths:
        print("stale_check: no log given")
        return 1
    status = 0
    for path in paths:
        try:
            summary, errors = check(path)
        except OSError as error:
            summary, errors = "no log", [str(error)]
        print(f"stale sum {path}: {summary}: {'fail' if errors else 'pass'}")
        for error in errors[:10]:
            print(f"  {error}")
        if errors:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
