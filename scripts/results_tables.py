#!/usr/bin/env python3
# ============================================================================
# results_tables.py : grid and test result tables for the documents
# ============================================================================
"""Exits 1, and writes nothing, when a source or a line that is read is
missing or does not parse, so that no figure is left blank."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCALE = 1.25
NETS = ("VDD", "VSS")

# The SRAM abstracts bring their supply pins out on Metal4.
SRAM_PIN_LAYER = "Metal4"


class SourceError(Exception):
    pass


def fail(text):
    raise SourceError(text)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text(errors="replace")


def open_source(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return open(path)


def match(pattern, text, source, what, flags=re.M):
    found = re.search(pattern, text, flags)
    if not found:
        fail(f"{source}: no {what}")
    return found


def number(value, digits):
    return f"{value:,.{digits}f}"


def text_of(entries):
    """Entries of a section, with its paragraphs filled to 78 columns. Tables and literal lines are kept."""
    def fill(entry):
        if not entry or "\n" in entry or entry.startswith((" ", "=")):
            return entry
        # A figure stays on the line of its unit
        kept = re.sub(r"(\d) (ns|mA|mW|mV|MHz|V|um|cycles)\b", "\\1\0\\2", entry)
        return textwrap.fill(kept, 78, break_long_words=False, break_on_hyphens=False).replace("\0", " ")

    return "\n".join(fill(entry) for entry in entries).rstrip() + "\n"


# ----------------------------------------------------------------------------
# reStructuredText tables
# ----------------------------------------------------------------------------
def table(header, rows):
    """Simple table. A cell may hold several lines, given as a list."""
    def lines(cell):
        return cell if isinstance(cell, list) else [cell]

    # A second line in the first column would start a new row
    for row in [header] + rows:
        if isinstance(row[0], list):
            fail(f"internal: a cell of several lines in the first column of the table headed {header[0]}")
    for row in rows:
        for cell in row:
            if not any(text.strip() for text in lines(cell)):
                fail(f"internal: empty cell in a row of the table headed {header[0]}")
    widths = [max(len(text) for row in [header] + rows for text in lines(row[column]))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def render(row):
        height = max(len(lines(cell)) for cell in row)
        out = []
        for index in range(height):
            texts = [lines(cell)[index] if index < len(lines(cell)) else "" for cell in row]
            out.append("  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip())
        return out

    body = [rule, *render(header), rule]
    for row in rows:
        body += render(row)
    body.append(rule)
    return "\n".join(body)


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
class Run:
    def __init__(self, folder, name):
        self.folder = Path(folder)
        self.name = name
        source = self.folder / "report.json"
        try:
            self.report = json.loads(read(source))
        except json.JSONDecodeError as error:
            fail(f"{source} does not parse: {error}")
        self.source = source

    def check(self, name):
        checks = self.report.get("checks", {})
        if name not in checks:
            fail(f"{self.source}: no {name} check")
        return checks[name]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item["text"]
        fail(f"{self.source}: no item {name} under {check}")

    def figure(self, check, name):
        figures = self.check(check).get("figures", {})
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            fail(f"{self.source}: no figure {name} under {check}")
        return float(figures[name]["value"])

    def note(self, check, pattern, what):
        for note in self.check(check).get("notes", []):
            found = re.search(pattern, note)
            if found:
                return found
        fail(f"{self.source}: no note on {what} under {check}")


def power_of(run):
    total = run.item("power", "total")
    found = match(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total, run.source, "power total")
    window = run.note("power", r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)",
                      "the activity window")
    return {
        "mw": run.figure("power", "power_mw"),
        "macro_mw": run.figure("power", "macro_power_mw"),
        "workload": found[2],
        "mode": found[3],
        "corner": found[4],
        "window": tuple(float(value) for value in window.groups()),
    }


def drop_of(run, net):
    text = run.item("ir", f"drop/{net}")
    status = next(item["status"] for item in run.check("ir")["items"] if item["name"] == f"drop/{net}")
    found = match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$", text,
                  run.source, f"drop of {net}")
    return {"pct": float(found[1]), "limit_pct": float(found[2]), "where": found[4], "verdict": status.upper()}


def supply_of(run, net):
    """Supply voltage and the ideal source shapes of one net, in microns."""
    source = run.folder / "ir" / f"{net}.tcl"
    text = read(source)
    volts = float(match(r'^set ::so::volts "([\d.]+)"', text, source, "supply voltage")[1])
    listed = match(r"^set ::so::sources \[list (.*)\]$", text, source, "source list")[1]
    boxes = [(layer, tuple(int(value) for value in re.findall(r"\d+", box)))
             for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', listed)]
    if not boxes or any(len(box) != 4 for _, box in boxes):
        fail(f"{source}: the source list does not parse")
    return volts, boxes


def group_boxes(boxes):
    """Source shapes that touch form one tap or pin."""
    owner = list(range(len(boxes)))

    def root(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            (layer_a, a), (layer_b, b) = boxes[first], boxes[second]
            if layer_a == layer_b and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                owner[root(first)] = root(second)
    return [root(index) for index in range(len(boxes))]


def tap_currents(run, net, dbu):
    """Current of each tap in mA at the workload's power, the tap boxes in microns and the extent of the grid.
    A tap's current is the sum over the resistors with one node on it and the other off it."""
    volts, boxes = supply_of(run, net)
    boxes = [(layer, tuple(value / dbu for value in box)) for layer, box in boxes]
    groups = group_boxes(boxes)
    layers = {layer for layer, _ in boxes}
    edge = 1e-3

    def tap_at(layer, x, y):
        if layer not in layers:
            return None
        for index, (box_layer, box) in enumerate(boxes):
            if box_layer == layer and box[0] - edge <= x <= box[2] + edge and box[1] - edge <= y <= box[3] + edge:
                return groups[index]
        return None

    source = run.folder / "ir" / f"{net}.current.csv"
    current = defaultdict(float)
    extent = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    with open_source(source) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[-1].strip() != "Current":
            fail(f"{source} is not a current table of analyze_power_grid")
        for line, row in enumerate(rows, start=2):
            try:
                x0, y0, x1, y1, amperes = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                fail(f"{source} line {line} does not parse")
            extent = [min(extent[0], x0, x1), min(extent[1], y0, y1), max(extent[2], x0, x1), max(extent[3], y0, y1)]
            first, second = tap_at(row[0], x0, y0), tap_at(row[3], x1, y1)
            if first != second:
                for tap in (first, second):
                    if tap is not None:
                        current[tap] += abs(amperes) * 1e3
    taps = {}
    for index, (_, box) in enumerate(boxes):
        taps.setdefault(groups[index], []).append(box)
    missing = [tap for tap in taps if tap not in current]
    if missing:
        fail(f"{source}: no resistor leaves the source at {taps[missing[0]][0]}")
    result = []
    for tap, shapes in taps.items():
        outline = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes),
                   max(s[3] for s in shapes))
        result.append((outline, current[tap]))
    return volts, result, extent


def worst_at_cells(run, net, cells, volts):
    """Worst drop in volts at the pins of the instances of the given cells."""
    table_path = run.folder / "power" / "instances.tsv"
    names = set()
    with open_source(table_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if "cell" not in row or "instance" not in row:
                fail(f"{table_path} has no instance and cell columns")
            if row["cell"] in cells:
                names.add(row["instance"])
    if not names:
        fail(f"{table_path} holds no instance of {', '.join(sorted(cells))}")
    source = run.folder / "ir" / f"{net}.voltage.csv"
    level = volts if net != "VSS" else 0.0
    worst, where = None, None
    with open_source(source) as stream:
        for row in csv.DictReader(stream):
            try:
                name, value = row["Instance"].replace("\\", ""), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{source} does not parse")
            if name in names and (worst is None or abs(value - level) > worst):
                worst, where = abs(value - level), name
    if worst is None:
        fail(f"{source} holds no pin of {', '.join(sorted(cells))}")
    return worst, where


def sram_cells(zone):
    cells = {item["name"].split("/", 1)[1] for item in zone.check("macros").get("items", [])
             if item.get("name", "").startswith("lef/")}
    if not cells:
        fail(f"{zone.source}: the macros check names no macro")
    return cells


# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
def read_ir_total(path):
    text = read(path)
    workloads = re.findall(r"^PASS (top|partition) power from the run (\S+), expected (\S+)$", text, re.M)
    if sorted(level for level, _, _ in workloads) != ["partition", "top"]:
        fail(f"{path}: no passing workload line for each level")
    volts = float(match(r"^net\s+top cells\s+top at part\.\s+partition\s+total\s+at 1\.25x\s+\(% of ([\d.]+) V\)$",
                        text, path, "header line")[1])
    rows = {}
    for net in NETS:
        found = match(rf"^{net}\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%\s+(PASS|FAIL) "
                      rf"limit ([\d.]+)%, worst partition (\S+)$", text, path, f"line for {net}")
        cells, at_partition, inside, total, scaled = (float(found[index]) for index in range(1, 6))
        rows[net] = {"cells": cells, "at_partition": at_partition, "inside": inside, "total": total,
                     "scaled": scaled, "verdict": found[6], "limit": float(found[7]), "partition": found[8]}
    return volts, rows, {level: name for level, name, _ in workloads}


def read_density(path):
    text = read(path)
    lines = text.splitlines()
    if not lines or not re.match(r"^net\s+layer\s+mA at 1\.25x\s+of LEF\s+where$", lines[0]):
        fail(f"{path}: no header line")
    limit = match(r"^limit (\d+)% of DCCURRENTDENSITY AVERAGE in (\S+)$", text, path, "limit line")
    judged, unjudged = defaultdict(dict), defaultdict(dict)
    for index, line in enumerate(lines[1:], start=2):
        if line.startswith("limit "):
            continue
        found = re.match(r"^(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)%\s+(PASS|FAIL) (.+?) at .*$", line)
        if found:
            judged[found[2]][found[1]] = {"ma": float(found[3]), "pct": float(found[4]), "verdict": found[5],
                                          "shape": found[6]}
            continue
        found = re.match(r"^(\S+)\s+(\S+)\s+not judged: (\d+) resistors on no shape of the grid .*at most ([\d.]+) mA$",
                         line)
        if found:
            unjudged[found[2]][found[1]] = {"count": int(found[3]), "ma": float(found[4])}
            continue
        fail(f"{path} line {index} does not parse: {line}")
    for net in NETS:
        if not any(net in nets for nets in judged.values()):
            fail(f"{path}: no judged layer of {net}")
    return float(limit[1]), limit[2], judged, unjudged


def lef_facts(path):
    text = read(path)
    dbu = int(match(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, path, "DATABASE MICRONS")[1])
    order = [name for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+(\w+)", text, re.M)
             if kind in ("ROUTING", "CUT")]
    if not order:
        fail(f"{path}: no routing or cut layer")
    return dbu, order


# ----------------------------------------------------------------------------
# Gate-level simulations
# ----------------------------------------------------------------------------
def result_line(text, source, pattern, what):
    """A PASS or FAIL line. Group 1 is the status, and the figures follow."""
    return match(rf"^(PASS|FAIL) {pattern}", text, source, f"line on {what}")


def marked(found, text):
    return text if found[1] == "PASS" else f"{text} (FAIL)"


def read_scan(folder, level):
    source = folder / f"scan-{level}.log"
    text = read(source)
    summary = match(r"^(\w+) \((\w+)\): (\d+) flops, (\d+) scan flops$", text, source, "flop count")
    chains = []
    for found in re.finditer(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+) -> (\S+)$", text, re.M):
        chains.append({"chain": int(found[1]), "flops": int(found[2]), "zone": int(found[3]), "top": int(found[4]),
                       "latches": int(found[5])})
    verdict = match(rf"^SCAN (PASS|FAIL) {summary[1]} \({level}\), (\d+) chains, (\d+) failed checks$", text, source,
                    "closing verdict")
    if not chains or len(chains) != int(verdict[2]):
        fail(f"{source}: {len(chains)} chain rows for {verdict[2]} chains")
    for chain in chains:
        found = result_line(text, source, rf"chain {chain['chain']}: the pattern (.*)$", f"chain {chain['chain']}")
        arrival = re.match(r"arrives \w+ after (\d+) cycles", found[2])
        chain["arrival"] = marked(found, number(int(arrival[1]), 0)) if arrival else f"FAIL, {found[2]}"
    plain = result_line(text, source, r"every flop is a scan flop \((\d+) are not\)", "scan flops")
    unchained = result_line(text, source, r"every scan flop is on a chain \((\d+) are not", "chained flops")
    cycles = int(match(r"^Shift simulation: (\d+) cycles", text, source, "shift cycle count")[1])
    simulation = read(folder / f"scan-{level}" / "sim.log")
    finish = match(r"\$finish at ([\d.]+)(us|ns|ms)", simulation, folder / f"scan-{level}" / "sim.log", "finish time")
    finish_ns = float(finish[1]) * {"ns": 1, "us": 1e3, "ms": 1e6}[finish[2]]
    command = read(folder / f"scan-{level}" / "obj" / "Vscan_tb__verFiles.dat")
    threads = int(match(r'^C ".*?-j (\d+) ', command, folder / f"scan-{level}" / "obj", "Verilator command")[1])
    return {"top": summary[1], "flops": int(summary[3]), "scan_flops": int(summary[4]), "chains": chains,
            "plain": int(plain[2]), "unchained": int(unchained[2]),
            "verdict": verdict[1], "failed": int(verdict[3]), "cycles": cycles, "finish_ns": finish_ns,
            "threads": threads, "functional": "-DFUNCTIONAL" in command}


def read_mbist(folder, name, macros):
    source = folder / f"{name}.log"
    text = read(source)
    bench = folder / name / "mbist_tb.log"
    trace = read(bench)
    value = r"(0x[0-9a-fxz]{8})"
    result = {
        "verdict": match(r"^MBIST (PASS|FAIL) \((\d+) failed checks\)$", text, source, "closing verdict"),
        "refused": result_line(text, source, rf"request with a line open is refused, STATUS {value}",
                               "the refused request"),
        "cleared": result_line(text, source, rf"refusal clears MBIST_CTRL\.run, MBIST_CTRL {value}", "the refusal"),
        "drained": result_line(text, source, r"the open line drains to the fabric \((\d+) written, (\d+) answered\)",
                               "the open line"),
        "running": result_line(text, source, rf"run in progress, STATUS {value}", "the run in progress"),
        "aborted": result_line(text, source, rf"abort clears busy, done and refused, STATUS {value}", "the abort"),
        "done": result_line(text, source, rf"run done, STATUS {value}", "the finished run"),
        "fail_bits": result_line(text, source, rf"MBIST_FAIL reads {value}, expected {value}", "MBIST_FAIL"),
        "monitored": result_line(text, source, r"(\d+) macros monitored at their pins", "the monitors"),
        "quiet": result_line(text, source, r"BIST_EN stays low at every macro through the refused request(.*)$",
                             "BIST_EN through the refused request"),
        "polled": int(match(r"^Full run: done seen by polling (\d+) core cycles after the register write$", text,
                            source, "polling count")[1]),
        "q_delay": match(r"^Flops and latches given a ([\d.]+) ns clock-to-Q: (\d+) per partition, (\d+) in the top$",
                         text, source, "clock-to-Q line"),
        "planted": re.search(r"^Planted: (\S+) of (\S+) stuck at ([01])$", text, re.M),
    }
    result["start_to_done"] = {}
    for zone in range(4):
        found = result_line(text, source, rf"u_zone{zone}: mbist_done rises (\d+) cycles after mbist_start "
                            rf"\(specified (\d+)\)", f"mbist_done of u_zone{zone}")
        result["start_to_done"][f"u_zone{zone}"] = marked(found, f"{number(int(found[2]), 0)} cycles")
    result["macros"] = {}
    for found in re.finditer(r"^MACRO (\S+)\.u_macro writes (\d+) reads (\d+) bist_en_changes (\d+) "
                             r"guard_violations (\d+)$", trace, re.M):
        result["macros"][found[1]] = tuple(int(found[index]) for index in range(2, 6))
    expected = [f"u_zone{zone}/{macro}" for zone in range(4) for macro in macros]
    if sorted(result["macros"]) != sorted(expected):
        fail(f"{bench}: {len(result['macros'])} macro lines, expected one for each of {len(expected)} macros")
    if not re.fullmatch(r"0x[0-9a-f]{8}", result["fail_bits"][2]):
        result["failed"] = None
    else:
        bits = int(result["fail_bits"][2], 16)
        result["failed"] = [name for bit, name in enumerate(expected) if bits >> bit & 1]
    return result


def read_reset(folder):
    source = folder / "reset.log"
    text = read(source)
    found = re.search(r"^RESET PASS (\d+) samples of (\d+) output ports, no control output unknown$", text, re.M)
    if found:
        samples, ports, unknown = int(found[1]), int(found[2]), 0
    else:
        found = match(r"^RESET FAIL (\d+) unknown values in (\d+) samples$", text, source, "sample count")
        samples, ports, unknown = int(found[2]), None, int(found[1])
    verdict = match(r"^RESET (PASS|FAIL) \((\d+) failed checks\)$", text, source, "closing verdict")
    bench = ROOT / "scripts" / "gatesim" / "reset_tb.sv"
    phases = []
    for single, cycles, phase in re.findall(r'^\s*(?:(check_outputs)|sample\((\d+),)\s*\(?"([^"]+)"\);', read(bench),
                                            re.M):
        phases.append((1 if single else int(cycles), phase))
    if sum(cycles for cycles, _ in phases) != samples:
        fail(f"{bench}: the phases sample {sum(c for c, _ in phases)} times, and {source} counts {samples}")
    return {"samples": samples, "ports": ports, "unknown": unknown, "verdict": verdict[1],
            "failed": int(verdict[2]), "phases": phases}


def half_period(path, pattern, what):
    return float(match(pattern, read(path), path, what)[1])


def netlist_cells(path):
    text = read(path)
    return dict((name.lstrip("\\"), cell) for cell, name in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, re.M))


def compare_netlists(simulated, signed_off):
    """Cells of the sign-off netlist that the simulated netlist lacks or holds as another cell."""
    ours, theirs = netlist_cells(simulated), netlist_cells(signed_off)
    if not theirs:
        fail(f"{signed_off} holds no cell")
    differ = [name for name, cell in theirs.items() if ours.get(name) != cell]
    extra = {ours[name] for name in ours.keys() - theirs.keys()}
    return len(theirs), differ, sorted(extra)


def make_commands(folder, threads, zone_netlist, top_netlist):
    targets = ["gatesim-scan-zone", "gatesim-scan-top", "gatesim-scan-full", "gatesim-reset", "gatesim-mbist",
               "gatesim-mbist-fault"]
    # The netlists exist, so their rules are given no database and print nothing.
    command = ["make", "-n", "-s", "--no-print-directory", *targets, f"GATESIM_WORK={folder}",
               f"GATESIM_THREADS={threads}", "GATESIM_ZONE_ODB=", "GATESIM_TOP_ODB=",
               f"GATESIM_ZONE_V={zone_netlist}", f"GATESIM_TOP_V={top_netlist}"]
    # Under make results-tables the caller's flags and variables would reach this make too.
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    if done.returncode != 0:
        fail(f"make -n of the gatesim targets failed: {done.stderr.strip()}")
    text = done.stdout.replace("\\\n", " ")
    lines = [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()]
    lines = [re.sub(r"^set -o pipefail; ", "", line) for line in lines if "scripts/gatesim/" in line]
    if len(lines) != len(targets):
        fail(f"make -n printed {len(lines)} simulation commands for {len(targets)} targets")
    return dict(zip(targets, lines))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def grid_section(top, zone, own, lef_path):
    ir_volts, ir_rows = own["ir_total"]
    top_power, zone_power = power_of(top), power_of(zone)
    for level, power in (("top", top_power), ("partition", zone_power)):
        if own["workloads"][level] != power["workload"]:
            fail(f"{own['ir_total_path']} gives the {level} power from {own['workloads'][level]}, "
                 f"and its run from {power['workload']}")
    counted = float(top.note("power", r"each pwb_zone counts with the ([\d.]+) mW of its own run", "the partition")[1])
    if abs(counted - zone_power["mw"]) > 0.05:
        fail(f"{top.source} counts each partition at {counted} mW, and {zone.source} gives {zone_power['mw']:.1f} mW")

    dbu, layer_order = lef_facts(lef_path)
    volts = {}
    taps, pins, extent = {}, {}, None
    for net in NETS:
        volts[net], taps[net], extent = tap_currents(top, net, dbu)
        _, pins[net], _ = tap_currents(zone, net, dbu)
    supply = volts["VDD"]
    if abs(supply - ir_volts) > 1e-6:
        fail(f"{own['ir_total_path']} is at {ir_volts} V and {top.folder}/ir at {supply} V")

    partitions = round(top_power["macro_mw"] / zone_power["mw"])
    if partitions < 1 or abs(partitions * zone_power["mw"] - top_power["macro_mw"]) > 0.05 * partitions:
        fail(f"{top.source}: macro power {top_power['macro_mw']:.2f} mW is no whole number of partitions "
             f"at {zone_power['mw']:.2f} mW")
    strip_mw = top_power["mw"] - top_power["macro_mw"]
    sram_mw = zone_power["macro_mw"]
    logic_mw = zone_power["mw"] - sram_mw

    def window(power):
        start, end, length = power["window"]
        return f"{number(start, 0)} to {number(end, 0)} of {number(length, 1)}"

    def power_row(level, run, mw, power, estimate=False):
        mark = " (estimate)" if estimate else ""
        return [level, run, window(power), number(mw, 1) + mark,
                number(SCALE * mw, 1) + mark, number(SCALE * mw / supply, 1) + mark]

    out = []
    out.append(
        f"The grid figures below come from the sign-off runs of partition run ``{zone.name}`` and top run "
        f"``{top.name}``, and from the project's own grid checks on those runs. Power and static drop are analysed "
        f"on the ``{re.sub(r'^test=', '', top_power['workload'])}`` workload in mode {top_power['mode']} at corner "
        f"{top_power['corner']}, and every figure at {SCALE:g} times that power is scaled linearly, since static drop "
        f"and grid current follow the load current. Figures marked (estimate) rest on the SRAM models. The macros' "
        f"power comes from their typical Liberty view alone, which gives one fixed energy for each access, and their "
        f"current enters the grid at the supply pins of their abstract.")
    out.append("")
    out.append("The workload window and the power of each level are given in the following table. The window is "
               "the part of the workload's run over which activity was counted. The top counts each partition "
               "at the power of the partition's own run.")
    out.append("")
    rows = [
        power_row("Partition, cells", zone.name, logic_mw, zone_power),
        power_row("Partition, SRAMs", zone.name, sram_mw, zone_power, estimate=True),
        power_row("Partition, total", zone.name, zone_power["mw"], zone_power),
        power_row("Top, strip and margins", top.name, strip_mw, top_power),
        power_row(f"Block, {partitions} partitions", top.name, top_power["mw"], top_power),
    ]
    out.append(table(["Level", "Run", "Window (ns)", "Power (mW)", f"At {SCALE:g} x (mW)",
                      ["Rail current", f"at {SCALE:g} x (mA)"]], rows))
    out.append("")

    # Drop by rail and level
    sram = sram_cells(zone)
    rows = []
    for net in NETS:
        top_drop, zone_drop, summed = drop_of(top, net), drop_of(zone, net), ir_rows[net]
        top_worst = max(summed["at_partition"], summed["cells"])
        if abs(top_worst - top_drop["pct"]) > 0.0006 or abs(summed["inside"] - zone_drop["pct"]) > 0.0006:
            fail(f"{own['ir_total_path']} gives {net} drops of {top_worst}% (top) and {summed['inside']}% "
                 f"(partition), and the runs {top_drop['pct']}% and {zone_drop['pct']}%: the own checks are of "
                 f"other runs")
        sram_volts, sram_where = worst_at_cells(zone, net, sram, volts[net])

        def cell(pct, estimate=False):
            mark = " (estimate)" if estimate else ""
            return f"{SCALE * pct:.3f}% ({SCALE * pct * supply * 10:.2f} mV){mark}"

        top_limit = f"{round(SCALE * top_drop['limit_pct'], 4):g}%"
        zone_limit = f"{round(SCALE * zone_drop['limit_pct'], 4):g}%"
        top_verdict, zone_verdict = top_drop["verdict"], zone_drop["verdict"]
        rows += [
            [net, "Top, worst", cell(top_drop["pct"]), f"pins of {top_drop['where']}", top_limit, top_verdict],
            [net, "Top, own cells", cell(summed["cells"]), "strip and margins", top_limit, top_verdict],
            [net, "Partition, worst", cell(zone_drop["pct"]), zone_drop["where"], zone_limit, zone_verdict],
            [net, "Partition, SRAM pins", cell(100 * sram_volts / supply, estimate=True),
             sram_where.replace(".u_macro", ""), zone_limit, zone_verdict],
            [net, "Summed", f"{summed['scaled']:.3f}% ({summed['scaled'] * supply * 10:.2f} mV)",
             f"through {summed['partition']}", f"{summed['limit']:g}%", summed["verdict"]],
        ]
    out.append(f"The worst static drop on each rail at {SCALE:g} times the workload's power is given in the "
               f"following table, in percent of the {supply:.2f} V supply, against each level's share of the limit. "
               f"The summed drop adds the partition's worst drop below its pins to the top's drop at each partition "
               f"instance, and the worst partition is named. The result of each level is that of its sign-off run, "
               f"which holds the level's worst drop to its share, and the summed result is that of the own check.")
    out.append("")
    out.append(table(["Rail", "Level", f"Drop at {SCALE:g} x", "Where", "Limit", "Result"], rows))
    out.append("")

    # Taps
    def edge_of(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"south": y - extent[1], "north": extent[3] - y, "west": x - extent[0], "east": extent[2] - x}
        return min(distances, key=distances.get), x, y

    located = defaultdict(dict)
    for net in NETS:
        for box, milliamps in taps[net]:
            side, x, y = edge_of(box)
            along = x if side in ("north", "south") else y
            located[side, round(along, 2)][net] = milliamps
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (side, along), currents in sorted(located.items(), key=lambda entry: (order[entry[0][0]], entry[0][1])):
        rows.append([side, number(along, 2)] + [number(SCALE * currents[net], 1) if net in currents else "no tap"
                                                for net in NETS])
    totals = {net: SCALE * sum(milliamps for _, milliamps in taps[net]) for net in NETS}
    expected = SCALE * top_power["mw"] / supply
    for net in NETS:
        if abs(totals[net] - expected) > 0.02 * expected:
            fail(f"{top.folder}/ir: the {net} taps carry {totals[net]:.1f} mA at {SCALE:g} x, "
                 f"and the run's power gives {expected:.1f} mA")
    counts = sorted({len(taps[net]) for net in NETS})
    count = f"{counts[0]} a rail" if len(counts) == 1 else ", ".join(f"{len(taps[net])} {net}" for net in NETS)
    rows.append(["all taps", count] + [number(totals[net], 1) for net in NETS])
    out.append(f"The current of each supply tap of the block at {SCALE:g} times the workload's power is given in the "
               f"following table (run ``{top.name}``). The taps are the pins on the top's ring, which the analysis "
               f"takes as ideal sources, and x or y is the tap's centre along its edge. A tap's current is the sum "
               f"over the grid resistors that leave it. The taps together carry the block's power divided by the "
               f"supply ({number(expected, 1)} mA).")
    out.append("")
    out.append(table(["Edge", "Centre (um)", "VDD (mA)", "VSS (mA)"], rows))
    out.append("")
    largest = {net: max(milliamps for _, milliamps in pins[net]) for net in NETS}
    out.append(f"Inside the partition the supply enters at its {len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS "
               f"supply pins, where the most loaded pin carries {SCALE * largest['VDD']:.2f} mA of VDD and "
               f"{SCALE * largest['VSS']:.2f} mA of VSS at {SCALE:g} times the workload's power (run ``{zone.name}``).")
    out.append("")

    # Current density
    rows = []
    share = None
    for level in ("Top", "Partition"):
        limit, _, judged, _ = own[f"density_{level.lower()}"]
        share = limit if share is None else share
        if limit != share:
            fail("the two current density reports hold different limits")
        for layer in [name for name in layer_order if name in judged] + sorted(set(judged) - set(layer_order)):
            nets = judged[layer]
            cells = []
            for net in NETS:
                cells += [f"{nets[net]['ma']:.4f}", f"{nets[net]['pct']:.1f}%"] if net in nets else ["no shape", "none"]
            worst = max(nets.values(), key=lambda entry: entry["pct"])
            verdicts = {entry["verdict"] for entry in nets.values()}
            rows.append([level, layer, *cells, worst["shape"], "FAIL" if "FAIL" in verdicts else "PASS"])
    out.append(f"The worst DC current of each grid layer and via at {SCALE:g} times the workload's power is given in "
               f"the following table, as a share of the technology LEF's DCCURRENTDENSITY AVERAGE (per um of width "
               f"on a wire, per cut on a via). The limit is {share:g}% of that figure. The shape column gives the "
               f"width or the cut count of the worst shape.")
    out.append("")
    out.append(table(["Level", "Layer", "VDD (mA)", "VDD of LEF", "VSS (mA)", "VSS of LEF", "Worst shape",
                      f"{share:g}% limit"], rows))
    out.append("")
    rows, idle = [], defaultdict(list)
    for level in ("top", "partition"):
        _, _, judged, unjudged = own[f"density_{level}"]
        for layer in [name for name in layer_order if name in unjudged] + sorted(set(unjudged) - set(layer_order)):
            nets = unjudged[layer]
            cells = []
            for net in NETS:
                cells += [number(nets[net]["count"], 0), f"{nets[net]['ma']:.4f}"] if net in nets else ["none", "none"]
            pins = "SRAM supply pins (estimate)" if level == "partition" and layer == SRAM_PIN_LAYER else \
                "cell and macro pins"
            rows.append([level.capitalize(), layer, *cells, pins])
        for layer, nets in judged.items():
            if all(entry["ma"] == 0.0 for entry in nets.values()):
                idle[level].append(layer)
    if rows:
        out.append("The resistors that join the grid to cell and macro pins lie on no grid shape and are not held to "
                   "the limit. They are given in the following table.")
        out.append("")
        out.append(table(["Level", "Layer", "VDD resistors", ["VDD, at", "most (mA)"], "VSS resistors",
                          ["VSS, at", "most (mA)"], "Pins"], rows))
        out.append("")
    for level, layers in idle.items():
        out.append(f"The {level}'s {' and '.join(layers)} carries no current in the {level}'s own analysis, because "
                   f"it holds the supply pins, which that analysis takes as ideal sources."
                   + (" The top draws the same straps over each partition, and its analysis counts their current."
                      if level == "partition" else ""))
        out.append("")
    return text_of(out)


def test_section(top, zone, folder):
    scans = {level: read_scan(folder, level) for level in ("zone", "top", "full")}
    macros = re.findall(r'"(\w+)"', match(r"^MACROS = \[(.*)\]$", read(ROOT / "scripts/gatesim/icarus_check.py"),
                                         "scripts/gatesim/icarus_check.py", "macro list")[1])
    clean, fault = read_mbist(folder, "mbist", macros), read_mbist(folder, "mbist-fault", macros)
    reset = read_reset(folder)
    if fault["planted"] is None:
        fail(f"{folder}/mbist-fault.log names no planted fault")

    shift_half = half_period(ROOT / "scripts/gatesim/scan_tb.sv", r"^\s*localparam real HALF_PERIOD = ([\d.]+);",
                             "HALF_PERIOD")
    core_half = half_period(ROOT / "scripts/gatesim/mbist_tb.sv", r"^\s*always #([\d.]+) clk_core = ~clk_core;",
                            "clock")
    shift_period = 2 * shift_half
    for level, scan in scans.items():
        if abs(scan["finish_ns"] - scan["cycles"] * shift_period) > 1000:
            fail(f"{folder}/scan-{level}/sim.log ends at {scan['finish_ns']:.0f} ns, which is not {scan['cycles']} "
                 f"cycles of {shift_period:g} ns")

    matched = {}
    for level, run in (("zone", zone), ("top", top)):
        count, differ, extra = compare_netlists(folder / "netlists" / f"pwb_{level}.v", run.folder / "layout" / "final.v")
        if differ:
            fail(f"{folder}/netlists/pwb_{level}.v differs from {run.folder}/layout/final.v at {differ[0]} "
                 f"and {len(differ) - 1} more cells")
        matched[level] = (count, extra)
    threads = {scan["threads"] for scan in scans.values()}
    if len(threads) != 1:
        fail(f"{folder}: the scan runs used different thread counts")
    zone_netlist, top_netlist = folder / "netlists" / "pwb_zone.v", folder / "netlists" / "pwb_top.v"
    commands = make_commands(folder, threads.pop(), zone_netlist, top_netlist)

    out = []
    extra = sorted(set(matched["zone"][1]) | set(matched["top"][1]))
    out.append(
        f"The gate-level simulations below ran on the final netlists of partition run ``{zone.name}`` and top run "
        f"``{top.name}``, written from their routed databases. Each netlist holds every cell of its sign-off run's "
        f"netlist ({number(matched['zone'][0], 0)} in the partition, {number(matched['top'][0], 0)} in the top), "
        f"plus the physical cells ({', '.join(extra) or 'none'}) that the sign-off netlist leaves out.")
    out.append("")

    # Scan
    rows = []
    for level, label in (("zone", "Partition pwb_zone"), ("top", "Top alone"), ("full", "Assembled top")):
        scan = scans[level]
        lengths = [chain["flops"] for chain in scan["chains"]]
        span = number(min(lengths), 0) if min(lengths) == max(lengths) else \
            f"{number(min(lengths), 0)} to {number(max(lengths), 0)}"
        latches = sum(chain["latches"] for chain in scan["chains"])
        rows.append([label, str(len(scan["chains"])), number(scan["scan_flops"], 0), span, str(latches),
                     number(scan["cycles"], 0), f"{scan['verdict']}, {scan['failed']} failed"])
    mode = "zero-delay" if all(scan["functional"] for scan in scans.values()) else "timed"
    loose = [f"{scan['plain']} flops without scan and {scan['unchained']} scan flops off the chains in the {label}"
             for scan, label in zip(scans.values(), ("partition", "top alone", "assembled top"))
             if scan["plain"] or scan["unchained"]]
    coverage = "Every flop is a scan flop on a chain." if not loose else "There are " + ", ".join(loose) + "."
    out.append(f"The shift simulation of each netlist is summarized in the following table. The top alone is "
               f"simulated with each partition replaced by a wire from scan_in to scan_out. {coverage} A random pattern is shifted in at {1000 / shift_period:g} MHz ({shift_period:g} ns, "
               f"the shift period of the bench) in a {mode} Verilator simulation that starts from random flop "
               f"contents, and each chain must return the pattern after exactly its traced length. The timing of "
               f"shift is signed off by static timing in the shift mode.")
    out.append("")
    out.append(table(["Netlist", "Chains", "Scan flops", "Chain length", ["Lockup", "latches"], ["Cycles", "shifted"],
                      "Result"], rows))
    out.append("")
    rows = [[str(chain["chain"]), number(chain["flops"], 0), number(chain["zone"], 0), number(chain["top"], 0),
             str(chain["latches"]), chain["arrival"]] for chain in scans["full"]["chains"]]
    out.append("The chains of the assembled top are given in the following table. Each runs through a chain of a "
               "partition and then through top flops. Lockup latches are placed where a chain leaves a partition "
               "and where it passes from the clk_cfg branch to clk_core.")
    out.append("")
    out.append(table(["Chain", "Flops", "Partition", "Top", ["Lockup", "latches"], ["Pattern out", "after (cycles)"]],
                     rows))
    out.append("")

    # MBIST
    core_period = 2 * core_half
    planted_macro = fault["planted"][2]
    out.append(
        f"The memory test was run over the AXI4-Lite port on the final netlists at {core_period:g} ns in a "
        f"four-state Icarus simulation, in which every flop and latch has a clock-to-Q of "
        f"{clean['q_delay'][1]} ns. The bench first requests a run with a line open, then aborts a run, and then "
        f"runs the March test to the end. A second simulation of the same sequence plants {fault['planted'][1]} of "
        f"{planted_macro} stuck at {fault['planted'][3]}. The steps are given in the following table.")
    out.append("")

    def fail_cell(run):
        names = "unknown" if run["failed"] is None else ", ".join(run["failed"]) or "none"
        return marked(run["fail_bits"], f"{run['fail_bits'][2]} ({names})")

    def both(key, text):
        return [text(clean[key]), text(fault[key])]

    def partitions(value):
        cells = sorted(set(value.values()))
        return f"{cells[0]} in all {len(value)} partitions" if len(cells) == 1 else \
            ", ".join(f"{name} {cycles}" for name, cycles in value.items())

    rows = [
        ["Start with a line open", *both("refused", lambda found: marked(found, f"refused, STATUS {found[2]}"))],
        ["MBIST_CTRL.run after refusal",
         *both("cleared", lambda found: marked(found, f"cleared, MBIST_CTRL {found[2]}"))],
        ["BIST_EN through refusal", *both("quiet", lambda found: marked(found, "low at all macros" + found[2]))],
        ["Open line", *both("drained", lambda found: marked(found, f"{found[2]} written, {found[3]} answered"))],
        ["Run in progress", *both("running", lambda found: marked(found, f"STATUS {found[2]}"))],
        ["Abort", *both("aborted", lambda found: marked(found, f"STATUS {found[2]}"))],
        ["mbist_start to mbist_done", *both("start_to_done", partitions)],
        ["Write to done seen", *both("polled", lambda value: f"{number(value, 0)} cycles")],
        ["Run done", *both("done", lambda found: marked(found, f"STATUS {found[2]}"))],
        ["MBIST_FAIL", fail_cell(clean), fail_cell(fault)],
        ["Macros monitored", *both("monitored", lambda found: marked(found, found[2]))],
        ["Result", *both("verdict", lambda found: f"{found[1]}, {found[2]} failed checks")],
    ]
    out.append(table(["Step", "Run", f"Run with {planted_macro} stuck"], rows))
    out.append("")
    rows = []
    for zone_index in range(4):
        for bit_index, macro in enumerate(macros):
            name = f"u_zone{zone_index}/{macro}"
            writes, reads, changes, guards = clean["macros"][name]
            rows.append([name, str(5 * zone_index + bit_index), number(writes, 0), number(reads, 0), str(changes),
                         str(guards)] + ["unknown" if run["failed"] is None else "fail" if name in run["failed"]
                                         else "pass" for run in (clean, fault)])
    out.append("Each macro is given in the following table with its MBIST_FAIL bit and what its monitor saw in the "
               "clean run. A guard violation is a change of BIST_EN without MEN and BIST_MEN low at the clk_core "
               "edge before and after it. BIST_EN rises and falls once in the aborted run and once in the full run.")
    out.append("")
    out.append(table(["Macro", "Bit", "BIST writes", "BIST reads", ["BIST_EN", "changes"], ["Guard", "violations"],
                      "Run", "Stuck run"], rows))
    out.append("")

    # Reset
    rows = [[phase[0].upper() + phase[1:], number(cycles, 0)] for cycles, phase in reset["phases"]]
    rows.append(["All phases", number(reset["samples"], 0)])
    ports = f"All {reset['ports']} output ports" if reset["ports"] else "All output ports"
    outcome = "no control output was unknown in any sample" if not reset["unknown"] else \
        f"{number(reset['unknown'], 0)} unknown values were seen"
    out.append(f"The reset simulation drives the final top netlist in four-state Icarus at {core_period:g} ns with "
               f"every input at 0 and every flop unknown at the start. {ports} are sampled at each falling clk_core "
               f"edge, and a control output, or a payload output while its valid is high, must never be unknown. "
               f"The phases are given in the following table. The result is {reset['verdict']} with "
               f"{reset['failed']} failed checks, and {outcome}.")
    out.append("")
    out.append(table(["Phase", "Samples"], rows))
    out.append("")

    # Commands
    out.append("The simulations are run by ``make gatesim``, which ``make signoff`` calls on the final databases. "
               "For this folder gatesim.mk runs the following commands, once each netlist has been written from "
               "its database by scripts/gatesim/write_netlist.tcl::")
    out.append("")
    for command in commands.values():
        out.append("   " + command)
    out.append("")
    return text_of(out)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def relative(path):
    # The build folder is a link, so the path is kept as given rather than resolved.
    path = os.path.abspath(path)
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def commit_of(runs):
    recorded = {run.report["commit"] for run in runs if run.report.get("commit")}
    if len(recorded) > 1:
        fail("the runs record different commits: " + ", ".join(sorted(recorded)))
    name = recorded.pop() if recorded else "HEAD"
    done = subprocess.run(["git", "rev-parse", "--verify", f"{name}^{{commit}}"], cwd=ROOT, capture_output=True,
                          text=True)
    if done.returncode != 0:
        fail(f"git rev-parse {name} failed: {done.stderr.strip()}")
    return done.stdout.strip(), "recorded by the runs" if name != "HEAD" else "HEAD, since the runs record none"


def main():
    parser = argparse.ArgumentParser(description="Grid, scan, reset and MBIST tables of a closing run.")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--zone-run", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top-name", required=True, help="run name of the top, as in runs/")
    parser.add_argument("--zone-name", required=True, help="run name of the partition, as in runs/")
    parser.add_argument("--ir-total", required=True, help="ir_total.rpt of the own checks")
    parser.add_argument("--density-top", required=True, help="current_density_top.rpt of the own checks")
    parser.add_argument("--density-zone", required=True, help="current_density_zone.rpt of the own checks")
    parser.add_argument("--gatesim", required=True, help="work folder of make gatesim")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Small reports first, so that a bad one fails at once
        volts, drops, workloads = read_ir_total(args.ir_total)
        own = {"ir_total": (volts, drops), "workloads": workloads, "ir_total_path": args.ir_total,
               "density_top": read_density(args.density_top), "density_partition": read_density(args.density_zone)}
        if own["density_top"][1] != own["density_partition"][1]:
            fail("the two current density reports name different LEFs")
        top, zone = Run(args.top_run, args.top_name), Run(args.zone_run, args.zone_name)
        commit, basis = commit_of([top, zone])
        grid = grid_section(top, zone, own, own["density_top"][1])
        tests = test_section(top, zone, Path(args.gatesim))
    except SourceError as error:
        print(f"results_tables.py: {error}", file=sys.stderr)
        return 1

    folders = [f"{relative(args.top_run)} ({args.top_name})", f"{relative(args.zone_run)} ({args.zone_name})",
               relative(Path(args.ir_total).parent), relative(args.gatesim)]
    text = [f".. Generated by scripts/results_tables.py from {', '.join(folders[:-1])} and {folders[-1]}, "
            f"at commit {commit} ({basis}). Run make results-tables to rebuild it, and do not edit it.",
            "",
            ".. results-grid-begin",
            "",
            grid.rstrip(),
            "",
            ".. results-grid-end",
            "",
            ".. results-test-begin",
            "",
            tests.rstrip(),
            "",
            ".. results-test-end",
            ""]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text("\n".join(text))
    partial.replace(out)
    print(f"results_tables.py: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
