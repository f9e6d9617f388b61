"""Fit the top's signal wire estimate to its routed layout.

Run with OpenROAD's Python:

    openroad -python -exit scripts/fit_top_wire_rc.py ODB SPEF OUT "SOURCE"

ODB is a routed top database and SPEF its OpenRCX extraction with the kit's
rules (nominal capacitance). For every signal net routed over MIN_LENGTH um,
the routed length comes from the database's wires, and the net's total
capacitance and summed resistance from the extraction. The estimate is the
ratio of the sums, per um of routed length, so that it gives the total of
the long nets, cuts included. OUT is written as a set_wire_rc line in the
units of the flow's layer_rc.tcl (kohm and pF per um), with SOURCE named in
its header. The script stops on a line of the extraction that it cannot
read, on a net of the extraction that the database does not hold, and when
no net qualifies.
"""

import re
import sys

import odb

MIN_LENGTH = 200.0


def routed_lengths(block):
    lengths = {}
    decoder_type = odb.dbWireDecoder
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        decoder = decoder_type()
        decoder.begin(net.getWire())
        total = 0
        previous = None
        while True:
            op = decoder.next()
            if op == decoder_type.END_DECODE:
                break
            if op in (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT):
                previous = None
            elif op in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint()
                if previous is not None:
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        lengths[unescape(net.getName())] = total / block.getDbUnitsPerMicron()
    return lengths


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    section = None
    current = None
    c_scale = None
    r_scale = None
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*C_UNIT"):
                _, value, unit = text.split()
                c_scale = float(value) * units[unit.upper()]
                continue
            if text.startswith("*R_UNIT"):
                _, value, unit = text.split()
                r_scale = float(value) * units[unit.upper()]
                continue
            if text == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if re.match(r"^\*\d+\s", text):
                    key, value = text.split(None, 1)
                    names[key] = unescape(value)
                    continue
                if not text.startswith("*"):
                    raise SystemExit(f"{path}:{number}: name map line not understood: {text}")
                section = None
            if text.startswith("*D_NET"):
                _, key, total = text.split()
                current = names.get(key, unescape(key))
                nets[current] = [float(total) * c_scale, 0.0]
                section = "net"
                continue
            if text in ("*CONN", "*CAP"):
                section = text
                continue
            if text == "*RES":
                section = "res"
                continue
            if text == "*END":
                section = None
                current = None
                continue
            if section == "res":
                fields = text.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: resistance line not understood: {text}")
                nets[current][1] += float(fields[3]) * r_scale
                continue
            if section in ("*CONN", "*CAP") or text.startswith("*"):
                continue
            if section == "net":
                raise SystemExit(f"{path}:{number}: line not understood: {text}")
    if c_scale is None or r_scale is None:
        raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT")
    return nets


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    odb_path, spef_path, out_path, source = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    lengths = routed_lengths(block)
    others = {unescape(net.getName()) for net in block.getNets()}
    extracted = read_spef(spef_path)

    length_sum = 0.0
    resistance_sum = 0.0
    capacitance_sum = 0.0
    count = 0
    for name, (capacitance, resistance) in extracted.items():
        if name not in lengths:
            if name not in others:
                raise SystemExit(f"{spef_path}: net {name} is not in {odb_path}")
            continue
        length = lengths[name]
        if length < MIN_LENGTH:
            continue
        length_sum += length
        resistance_sum += resistance
        capacitance_sum += capacitance
        count += 1
    if count == 0:
        raise SystemExit("no routed signal net qualifies")

    resistance = resistance_sum / length_sum / 1000.0   # kohm per um
    capacitance = capacitance_sum / length_sum          # pF per um
    with open(out_path, "w") as out:
        out.write(f"""# ============================================================================
# pwb_top_wire_rc.tcl : the top's signal wire estimate for setup repair
# ============================================================================
# Generated by scripts/fit_top_wire_rc.py; do not edit. Fitted on
# {source}:
# {count} signal nets routed over {MIN_LENGTH:.0f} um, {length_sum / 1000.0:.1f} mm in all, with their
# summed extracted resistance and total capacitance (nominal), per um of
# routed length, cuts included.
set_wire_rc -signal -resistance {resistance:.3E} -capacitance {capacitance:.3E}
""")
    print(f"{count} nets, {length_sum / 1000.0:.1f} mm: {resistance * 1000.0:.3f} ohm/um, "
          f"{capacitance * 1000.0:.4f} fF/um -> {out_path}")


main()
