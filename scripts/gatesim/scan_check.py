#!/usr/bin/env python3
# ============================================================================
# scan_check.py : trace and shift every scan chain of a netlist
# ============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate\w*)_\d+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP_CELLS = re.compile(r"sg13g2_sdf\w+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w+$")
LATCH_CELLS = re.compile(r"sg13g2_dl[lh]\w*$")

results = []


def report(passed, text):
    results.append(passed)
    print(("PASS " if passed else "FAIL ") + text, flush=True)


def run(command, log, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    return status, time.time() - start


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.names = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, []).append((name, index))

    def pin(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin)
        return bits[index] if bits else None

    def port_bit(self, name, index):
        return self.ports[name]["bits"][index]


def trace_enable(netlist, bit):
    """Return the source of a scan enable through buffers, and its inversions."""
    inversions = 0
    for _ in range(64):
        if bit is None:
            return "nothing", 0
        if isinstance(bit, str):
            return "constant " + bit, 0
        source = netlist.driver.get(bit)
        if source is None:
            return "nothing", 0
        if source[0] == "port":
            return source[1], inversions % 2
        cell = netlist.cells[source[1]]
        if INVERTER_CELLS.match(cell["type"]):
            inversions += 1
        elif not BUFFER_CELLS.match(cell["type"]):
            return f"{cell['type']} {source[1]}", 0
        bit = netlist.pin(source[1], "A")
    return "a buffer loop", 0


def partition_pins(netlist):
    """Map the bits of the partitions' scan pins to (partition, pin, chain)."""
    pins = {}
    for bit, names in netlist.names.items():
        for name, index in names:
            found = re.fullmatch(r"\\?(u_zone\d)\.(scan_in|scan_out)", name)
            if found:
                pins[bit] = (found.group(1), found.group(2), index)
    return pins


def trace_chain(netlist, chain, zone_pins):
    """Walk from scan_out[chain] back to a scan_in port.

    Returns a dict with the elements in shift order, or an error text.
    """
    elements = []
    inversions = 0
    seen = set()
    bit = netlist.port_bit("scan_out", chain)
    last_pin = f"scan_out[{chain}]"
    while True:
        if bit is None:
            return {"error": f"{last_pin} is unconnected", "elements": elements[::-1]}
        if isinstance(bit, str):
            return {"error": f"scan path reaches constant {bit}", "elements": elements[::-1]}
        if bit in seen:
            return {"error": "scan path forms a loop", "elements": elements[::-1]}
        seen.add(bit)
        if bit in zone_pins:
            elements.append(("pin",) + zone_pins[bit])
        source = netlist.driver.get(bit)
        if source is None:
            return {"error": f"{last_pin} is undriven", "elements": elements[::-1]}
        if source[0] == "port":
            if source[1] != "scan_in":
                return {"error": f"scan path reaches input port {source[1]}[{source[2]}]",
                        "elements": elements[::-1]}
            elements.append(("scan_in", source[2]))
            break
        name, pin = source[1], source[2]
        kind = netlist.cells[name]["type"]
        if SCAN_FLOP_CELLS.match(kind) and pin in ("Q", "Q_N"):
            elements.append(("flop", name))
            if pin == "Q_N":
                inversions += 1
            enable, parity = trace_enable(netlist, netlist.pin(name, "SCE"))
            if enable != "scan_en" or parity:
                return {"error": f"scan enable of {name} comes from {enable}"
                                 + (" inverted" if parity else ""), "elements": elements[::-1]}
            bit = netlist.pin(name, "SCD")
            last_pin = f"SCD of {name}"
        elif LATCH_CELLS.match(kind) and pin == "Q":
            elements.append(("latch", name))
            bit = netlist.pin(name, "D")
            last_pin = f"D of {name}"
        elif BUFFER_CELLS.match(kind) or INVERTER_CELLS.match(kind):
            if INVERTER_CELLS.match(kind):
                inversions += 1
            bit = netlist.pin(name, "A")
            last_pin = f"A of {name}"
        elif kind == "pwb_zone" and pin == "scan_out":
            index = source[3]
            elements.append(("stub", name, index))
            bit = netlist.pin(name, "scan_in", index)
            last_pin = f"scan_in[{index}] of {name}"
        else:
            return {"error": f"scan path leaves through {kind} {name} pin {pin}",
                    "elements": elements[::-1]}
    return {"elements": elements[::-1], "inversions": inversions % 2}


def check_structure(level, chain, trace):
    """Apply the test-structure rules of the specification to one traced chain."""
    problems = []
    elements = trace["elements"]
    if elements[0] != ("scan_in", chain):
        problems.append(f"enters at scan_in[{elements[0][1]}], not scan_in[{chain}]")
    if level == "zone":
        return problems
    zone, zone_chain = f"u_zone{chain // 4}", chain % 4
    entries = [e for e in elements if e[0] == "pin" and e[2] == "scan_in"]
    stubs = [e for e in elements if e[0] == "stub"]
    if level == "full":
        if [(e[1], e[3]) for e in entries] != [(zone, zone_chain)]:
            problems.append(f"passes partition chains {[(e[1], e[3]) for e in entries]}, "
                            f"not chain {zone_chain} of {zone}")
    elif [(e[1], e[2]) for e in stubs] != [(zone, zone_chain)]:
        problems.append(f"passes partitions {[(e[1], e[2]) for e in stubs]}, "
                        f"not chain {zone_chain} of {zone}")
    # A lockup latch must stand where the chain leaves the partition for a top flop.
    for position, element in enumerate(elements):
        leaving = (element[0] == "pin" and element[2] == "scan_out") or element[0] == "stub"
        if not leaving:
            continue
        following = [e for e in elements[position + 1:] if e[0] in ("flop", "latch")]
        if following and following[0][0] != "latch":
            problems.append(f"no lockup latch where the chain leaves {element[1]} "
                            f"(next is {following[0][1]})")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--level", choices=["zone", "top", "full"], required=True,
                        help="zone: the partition alone, top: the top with each partition as a wire from scan_in "
                             "to scan_out, full: the top with the four partitions")
    parser.add_argument("--zone-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--spread", type=int, default=4, help="largest allowed difference of chain lengths")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--off-chain", action="append", default=[], metavar="FLOP",
                        help="scan flop left off the chains by design (repeatable)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    top = "pwb_zone" if args.level == "zone" else "pwb_top"
    chains = 4 if args.level == "zone" else 16
    pdk = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    stdcell_lib = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_libs = [pdk / f"sg13g2_sram/lib/RM_IHPSG13_2P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
                 for size in ("256x32", "256x16")]
    sram_models = [pdk / f"sg13g2_sram/verilog/RM_IHPSG13_2P_{size}_c2_bm_bist.v" for size in ("256x32", "256x16")]
    sram_models.append(pdk / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    # Inputs
    inputs = [Path(args.zone_netlist), stdcell_lib, *sram_libs, *sram_models]
    if args.level != "zone":
        if not args.top_netlist:
            report(False, "the top netlist is not given")
            return 1
        inputs.append(Path(args.top_netlist))
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        for path in missing:
            report(False, f"missing input {path}")
        return 1

    # Stub partition for the top alone
    netlists = [args.zone_netlist] if args.level == "zone" else [args.top_netlist]
    if args.level == "full":
        netlists.append(args.zone_netlist)
    if args.level == "top":
        stub = work / "pwb_zone_stub.v"
        ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;",
                           Path(args.zone_netlist).read_text(), re.M)
        if not any(name == "scan_out" for _, _, name in ports):
            report(False, f"no scan_out port in {args.zone_netlist}")
            return 1
        with open(stub, "w") as handle:
            handle.write(f"module pwb_zone ({', '.join(name for _, _, name in ports)});\n")
            for direction, width, name in ports:
                handle.write(f"  {direction} {width}{name};\n")
            for direction, width, name in ports:
                if direction == "output" and name != "scan_out":
                    handle.write(f"  assign {name} = '0;\n")
            handle.write("  assign scan_out = scan_in;\nendmodule\n")

    # Netlist graph by Yosys
    graph = work / "netlist.json"
    script = [f"read_liberty -lib {stdcell_lib}"] + [f"read_liberty -lib {lib}" for lib in sram_libs]
    if args.level == "top":
        script.append(f"read_verilog -lib {args.zone_netlist}")
    script += [f"read_verilog {path}" for path in netlists]
    script += [f"hierarchy -top {top}", "flatten", "opt_clean", f"write_json {graph}"]
    status, seconds = run(["yosys", "-q", "-p", "; ".join(script)], work / "yosys.log")
    if status != 0:
        report(False, f"Yosys could not read the netlists (see {work / 'yosys.log'})")
        return 1
    netlist = Netlist(graph, top)

    # Trace
    zone_pins = partition_pins(netlist)
    traces = []
    for chain in range(chains):
        trace = trace_chain(netlist, chain, zone_pins)
        if "error" not in trace:
            problems = check_structure(args.level, chain, trace)
            if problems:
                trace["error"] = "; ".join(problems)
        traces.append(trace)

    chained = set()
    for trace in traces:
        chained.update(e[1] for e in trace["elements"] if e[0] == "flop")
    flops = [name for name, cell in netlist.cells.items() if FLOP_CELLS.match(cell["type"])]
    plain = [name for name in flops if not SCAN_FLOP_CELLS.match(netlist.cells[name]["type"])]
    unchained = [name for name in flops if name not in chained and name not in plain]
    bare = {name.lstrip("\\").strip(): name for name in flops}
    off_chain = [bare.get(name) for name in args.off_chain]
    unchained = [name for name in unchained if name not in off_chain]

    print(f"{top} ({args.level}): {len(flops)} flops, {len(flops) - len(plain)} scan flops")
    print(f"{'chain':>5}  {'flops':>6}  {'zone':>6}  {'top':>6}  {'latches':>7}  first flop -> last flop")
    lengths = {}
    for chain, trace in enumerate(traces):
        members = [e for e in trace["elements"] if e[0] == "flop"]
        in_zone = len(members) if args.level == "zone" else \
            sum(1 for e in members if e[1].lstrip("\\").startswith("u_zone"))
        latches = sum(1 for e in trace["elements"] if e[0] == "latch")
        ends = f"{members[0][1]} -> {members[-1][1]}" if members else "-"
        if "error" in trace:
            ends = "broken: " + trace["error"]
        else:
            lengths[chain] = len(members)
        print(f"{chain:>5}  {len(members):>6}  {in_zone:>6}  {len(members) - in_zone:>6}  {latches:>7}  {ends}")

    for chain, trace in enumerate(traces):
        if "error" in trace:
            report(False, f"chain {chain} trace: {trace['error']}")
    report(not plain, f"every flop is a scan flop ({len(plain)} are not)")
    report(not unchained, f"every scan flop is on a chain ({len(unchained)} are not"
           + (f", e.g. {unchained[0]})" if unchained else ")"))
    for name, flop in zip(args.off_chain, off_chain):
        report(flop is not None and flop not in chained,
               f"{name} is left off the chains" + ("" if flop is not None else " (no such scan flop)")
               + (" (but a chain passes through it)" if flop in chained else ""))
    if args.level != "top" and lengths:
        spread = max(lengths.values()) - min(lengths.values())
        report(len(lengths) == chains and spread <= args.spread,
               f"{len(lengths)} of {chains} chains trace, lengths {min(lengths.values())} to "
               f"{max(lengths.values())}, spread {spread} (at most {args.spread})")

    # Pattern
    expected = max(list(lengths.values()) + [len(flops) // chains])
    cycles = expected + 256
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    width = (chains + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{value:0{width}x}\n" for value in pattern))

    # Verilator build and run
    cells = work / "sg13g2_cells.v"
    status, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell_lib}; write_verilog -noattr {cells}"],
                    work / "cells.log")
    if status != 0:
        report(False, "Yosys could not write the cell models from Liberty")
        return 1
    sources = [cells, HERE / "clock_gates.v", *sram_models]
    sources += [work / "pwb_zone_stub.v"] if args.level == "top" else []
    sources += netlists + [HERE / "scan_tb.sv"]
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
             "--Mdir", str(work / "obj"), "-o", "scan_sim"]
    build += ["-DPWB_TOP"] if top == "pwb_top" else []
    build += [str(path) for path in sources]
    status, seconds = run(build, work / "verilator.log")
    print(f"Verilator build: {seconds:.0f} s")
    if status != 0:
        report(False, f"Verilator build failed (see {work / 'verilator.log'})")
        return 1
    # The chains start from random contents, so only the pattern can match.
    status, seconds = run([str(work / "obj" / "scan_sim"), f"+pattern={work / 'pattern.hex'}",
                           f"+out={work / 'scan_out.hex'}", f"+cycles={cycles}",
                           "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], work / "sim.log")
    print(f"Shift simulation: {cycles} cycles, {seconds:.0f} s")
    if status != 0 or "SCAN SHIFTED" not in (work / "sim.log").read_text():
        report(False, f"shift simulation did not complete (see {work / 'sim.log'})")
        return 1

    # Compare
    observed = [int(line, 16) for line in (work / "scan_out.hex").read_text().split()]
    if len(observed) != cycles:
        report(False, f"shift simulation wrote {len(observed)} of {cycles} samples")
        return 1
    for chain in range(chains):
        sent = "".join(str((value >> chain) & 1) for value in pattern)
        inverted = sent.translate(str.maketrans("01", "10"))
        seen = "".join(str((value >> chain) & 1) for value in observed)
        arrival = None
        for lag in range(cycles - 64):
            if seen[lag:] == sent[:cycles - lag]:
                arrival = (lag, 0)
                break
            if seen[lag:] == inverted[:cycles - lag]:
                arrival = (lag, 1)
                break
        if arrival is None:
            report(False, f"chain {chain}: the pattern never arrives at scan_out[{chain}]")
        elif chain not in lengths:
            report(False, f"chain {chain}: the pattern arrives after {arrival[0]} cycles on a chain that "
                   "does not trace")
        else:
            polarity = "inverted" if arrival[1] else "true"
            matched = arrival == (lengths[chain], traces[chain]["inversions"])
            report(matched, f"chain {chain}: the pattern arrives {polarity} after {arrival[0]} cycles, "
                   f"traced length {lengths[chain]}")

    passed = all(results)
    print(f"SCAN {'PASS' if passed else 'FAIL'} {top} ({args.level}), {chains} chains, "
          f"{sum(1 for r in results if not r)} failed checks")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
