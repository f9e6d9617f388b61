#!/usr/bin/env python3
# ============================================================================
# ir_total.py : static drop of both levels added at 1.25x power
# ============================================================================
"""Usage: ir_total.py OUT SUPPLY_LIB TOP_RUN ZONE_RUN [NET ...]

TOP_RUN and ZONE_RUN are sign-off output folders, each with report.json and
ir/NET.voltage.csv. The partition's worst drop below its pins is added to
the top's drop at each partition instance, scaled to 1.25 times the power of
the merge_stress workload, and held to 2% of the supply."""

import csv
import json
import re
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 2.0
WORKLOAD = "merge_stress"


def supply_volts(lib):
    found = re.search(r'\bnom_voltage\s*:\s*"?([\d.]+)', Path(lib).read_text(errors="replace"))
    if not found:
        sys.exit(f"ir_total.py: {lib} states no nom_voltage")
    return float(found[1])


def workload_of(run):
    """The run that gave the level's power, from the text of its power item."""
    report = json.loads((run / "report.json").read_text())
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item["name"] == "total" and (found := re.search(r"on the run (\S+),", item["text"])):
            return found[1]
    return None


def drops(run, net, supply):
    """{instance: worst drop in volts} of one level and one net. A net that
    sits near 0 V is a ground, and its drop is the rise above 0."""
    path = run / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_total.py: {path} does not exist")
    with open(path) as stream:
        rows = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in csv.DictReader(stream)]
    if not rows:
        sys.exit(f"ir_total.py: {path} holds no instance")
    level = supply if sum(value for _, value in rows) / len(rows) > supply / 2 else 0.0
    worst = {}
    for name, value in rows:
        worst[name] = max(worst.get(name, 0.0), abs(value - level))
    return worst


def main():
    out, lib, top_run, zone_run, *nets = sys.argv[1:]
    top_run, zone_run, nets = Path(top_run), Path(zone_run), nets or ["VDD", "VSS"]
    supply = supply_volts(lib)
    failures, lines = 0, []

    # Workload of each level
    for level, run in (("top", top_run), ("partition", zone_run)):
        name = workload_of(run) if (run / "report.json").is_file() else None
        ok = name is not None and WORKLOAD in name
        failures += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {level} power from the run {name or 'unknown (no power item in ' + str(run) + ')'}"
                     f", expected {WORKLOAD}")

    # Drop per rail
    lines.append(f"{'net':6}{'top cells':>11}{'top at part.':>14}{'partition':>11}{'total':>9}{'at 1.25x':>10}   (% of {supply:g} V)")
    for net_name in nets:
        top, zone = drops(top_run, net_name, supply), drops(zone_run, net_name, supply)
        partitions = {name: value for name, value in top.items() if re.fullmatch(r"u_zone\d+", name)}
        if not partitions:
            sys.exit(f"ir_total.py: {top_run}/ir/{net_name}.voltage.csv names no partition instance")
        cells = max((value for name, value in top.items() if name not in partitions), default=0.0)
        inside = max(zone.values())
        at_partition = max(partitions.values())
        total = max(cells, at_partition + inside)
        scaled = SCALE * 100 * total / supply
        ok = scaled <= LIMIT_PCT
        failures += not ok
        worst = max(partitions, key=partitions.get)
        lines.append(f"{net_name:6}{100 * cells / supply:>10.3f}%{100 * at_partition / supply:>13.3f}%"
                     f"{100 * inside / supply:>10.3f}%{100 * total / supply:>8.3f}%{scaled:>9.3f}%   "
                     f"{'PASS' if ok else 'FAIL'} limit {LIMIT_PCT:g}%, worst partition {worst}")

    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
