#!/usr/bin/env python3
# ============================================================================
# flat_report.py : flat timing and clock tables beside the level figures
# ============================================================================
"""Usage: flat_report.py timing|clocks OUT TOP_REPORT ZONE_REPORT TABLE...

A level report is a sign-off report.json, or "none" while no level has been
signed off. Exits 1 when a table is missing or empty."""

import csv
import json
import sys
from pathlib import Path


def level_figures(path):
    if path == "none":
        return None
    return json.loads(Path(path).read_text())["figures"]


def figure(figures, name):
    if figures is None or name not in figures:
        return "n/a"
    return f"{figures[name]:.3f}"


def main():
    kind, out, top_path, zone_path, *tables = sys.argv[1:]
    levels = {"top": level_figures(top_path), "zone": level_figures(zone_path)}
    rows = []
    for table in tables:
        with open(table) as stream:
            rows += list(csv.DictReader(stream, delimiter="\t"))
    if not tables or not rows:
        sys.exit(f"flat_report.py: no {kind} table was written")

    lines = []
    if kind == "timing":
        lines.append(f"{'mode':8}{'corner':18}{'check':7}{'flat WNS':>11}{'flat TNS':>15}{'failing':>9}"
                     f"{'top WNS':>10}{'zone WNS':>10}  worst flat endpoint")
        for row in rows:
            name = f"{row['check']}_slack_{row['mode']}_{row['corner']}_ns"
            lines.append(f"{row['mode']:8}{row['corner']:18}{row['check']:7}{row['wns_ns']:>11}{row['tns_ns']:>15}"
                         f"{row['failing']:>9}{figure(levels['top'], name):>10}{figure(levels['zone'], name):>10}"
                         f"  {row['worst_endpoint']}")
    else:
        lines.append(f"{'mode':8}{'corner':18}{'level':9}{'clock':10}{'sinks':>7}{'min (ns)':>11}{'max (ns)':>11}")
        for row in rows:
            lines.append(f"{row['mode']:8}{row['corner']:18}{row['level']:9}{row['clock']:10}{row['sinks']:>7}"
                         f"{row['min_ns']:>11}{row['max_ns']:>11}")
        lines.append("")
        lines.append("Each level alone, as signed off (its own registers only):")
        for level, figures in levels.items():
            lines.append(f"  {level:5} clock_latency_ns {figure(figures, 'clock_latency_ns')}, "
                         f"clock_skew_ns {figure(figures, 'clock_skew_ns')}")

    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
