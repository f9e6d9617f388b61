#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply grid currents against the LEF's DC limits
# ============================================================================
"""Usage: current_density.py OUT TECH_LEF GRID_TABLE IR_FOLDER [NET ...]

IR_FOLDER holds NET.current.csv for each net, as the sign-off IR analysis
writes it at the workload's power (amperes per resistor). GRID_TABLE comes
from grid_shapes.tcl on the same database. Every current is scaled to 1.25
times that power and held under 70% of DCCURRENTDENSITY AVERAGE, in mA per
um of width on a routing layer and mA per cut on a cut layer."""

import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SCALE = 1.25
SHARE = 0.70
BIN = 20.0
EDGE = 0.0015


def lef_limits(path):
    """{layer: (type, limit)} from the technology LEF, and the cut layer between each pair of routing layers."""
    limits, order = {}, []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", Path(path).read_text(), re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        order.append((name, kind[1]))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            words = density[1].split()
            if len(words) != 1:
                sys.exit(f"current_density.py: {name} has a DCCURRENTDENSITY table, which this script does not read")
            limits[name] = (kind[1], float(words[0]))
    between = {}
    for index in range(1, len(order) - 1):
        below, cut, above = order[index - 1], order[index], order[index + 1]
        if cut[1] == "CUT" and below[1] == above[1] == "ROUTING":
            between[frozenset((below[0], above[0]))] = cut[0]
    return limits, between


class Shapes:
    """Boxes of one net by layer, binned for lookup by point."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, cuts):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[layer, i, j].append((box, cuts))

    def at(self, layer, x, y):
        return self.overlapping(layer, x, y, x, y)

    def overlapping(self, layer, x0, y0, x1, y1):
        left, right, low, high = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        found = set()
        for i in range(int(left // BIN), int(right // BIN) + 1):
            for j in range(int(low // BIN), int(high // BIN) + 1):
                found.update((box, cuts) for box, cuts in self.bins[layer, i, j]
                             if box[0] - EDGE <= right and left <= box[2] + EDGE and box[1] - EDGE <= high and low <= box[3] + EDGE)
        return list(found)


def read_grid(path):
    grid = defaultdict(Shapes)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            grid[row["net"]].add(row["layer"], box, int(row["cuts"]))
    return grid


def judge_net(path, shapes, limits, between):
    """Worst use of its limit on each layer, and the resistors that are no grid metal."""
    worst, outside = {}, defaultdict(lambda: [0, 0.0])
    if not path.is_file():
        sys.exit(f"current_density.py: {path} does not exist")
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2 or rows[0][-1].strip() != "Current":
        sys.exit(f"current_density.py: {path} is not a current table of analyze_power_grid")
    for row in rows[1:]:
        lower, x0, y0, upper, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
        milliamps = SCALE * abs(amperes) * 1e3
        if lower != upper:
            # The two nodes of a via need not lie on its cuts: take the via that the resistor crosses,
            # nearest its middle.
            layer = between.get(frozenset((lower, upper)))
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            found = sorted((abs((box[0] + box[2]) / 2 - middle[0]) + abs((box[1] + box[3]) / 2 - middle[1]), cuts)
                           for box, cuts in shapes.overlapping(layer, x0, y0, x1, y1) if cuts) if layer else []
            if layer not in limits or not found:
                outside[f"{lower}-{upper}"][0] += 1
                outside[f"{lower}-{upper}"][1] = max(outside[f"{lower}-{upper}"][1], milliamps)
                continue
            cuts = found[0][1]
            capacity, where = cuts * limits[layer][1], f"{cuts} cuts at ({x0:g}, {y0:g})"
        else:
            # A resistor may join nodes of two shapes, such as a strap and the ring it ends on, so
            # its width is the narrower of the two ends, across its main direction.
            layer, across_y = lower, abs(x1 - x0) >= abs(y1 - y0)
            ends = [[(box[3] - box[1]) if across_y else (box[2] - box[0]) for box, _ in shapes.at(layer, x, y)]
                    for x, y in ((x0, y0), (x1, y1))]
            if not all(ends) or layer not in limits:
                outside[layer][0] += 1
                outside[layer][1] = max(outside[layer][1], milliamps)
                continue
            width = min(max(end) for end in ends)
            capacity, where = width * limits[layer][1], f"{width:g} um wide at ({x0:g}, {y0:g})-({x1:g}, {y1:g})"
        use = milliamps / capacity
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = (use, milliamps, where)
    return worst, outside


def main():
    out, lef, grid_path, folder, *nets = sys.argv[1:]
    limits, between = lef_limits(lef)
    grid = read_grid(grid_path)
    failures, lines = 0, []
    lines.append(f"{'net':6}{'layer':11}{'mA at 1.25x':>12}{'of LEF':>10}  where")
    for net in nets or ["VDD", "VSS"]:
        if net not in grid:
            sys.exit(f"current_density.py: {grid_path} has no shape of {net}")
        worst, outside = judge_net(Path(folder) / f"{net}.current.csv", grid[net], limits, between)
        if not worst:
            sys.exit(f"current_density.py: no resistor of {net} lies on its grid")
        for layer, (use, milliamps, where) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
            ok = use <= SHARE
            failures += not ok
            lines.append(f"{net:6}{layer:11}{milliamps:>12.4f}{100 * use:>9.1f}%  {'PASS' if ok else 'FAIL'} {where}")
        for layer, (count, milliamps) in sorted(outside.items()):
            lines.append(f"{net:6}{layer:11}{'':>12}{'':>10}  not judged: {count} resistors on no shape of the grid"
                         f" (cell and macro pins), at most {milliamps:.4f} mA")
    lines.append(f"limit {100 * SHARE:.0f}% of DCCURRENTDENSITY AVERAGE in {lef}")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
