#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : layout antenna ratios, diodes joined per layer
# ============================================================================
"""Run the kit's antenna deck on a GDS with a diode counted per layer.

The kit's deck marks a net as protected when any diffusion joins it at any
layer, so a gate whose lower metal reaches its driver only through a higher
layer passes. The copy made here adds a layer's ratio only while no
diffusion joins the gate's metal up to that layer, and never grants the
diode's higher limit. The copy is written into the work folder at run time.

Usage: antenna_strict.py WORK GDS TOPCELL [THREADS]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# (pattern, replacement, expected count)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
    (r"^ *script_dir = .*$", lambda m: "  script_dir = '%s'" % DECK_DIR, 1),
]


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def write_deck(path):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail("antenna deck %s not found" % source)
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != expected:
            fail("deck edit %r matched %d times, expected %d" % (pattern, count, expected))
    with open(path, "w") as handle:
        handle.write(text)


RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def read_report(path):
    """Categories, and items of the antenna categories as (category, x, y, ratio)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("report %s unreadable: %s" % (path, error))
    categories = [element.findtext("name") for element in root.iter("category")]
    if not any(name and name.startswith("Ant.b") for name in categories):
        fail("report %s holds no Ant.b category" % path)
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        point = None
        properties = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon") and point is None:
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
                point = (sum(numbers[0::2]) / len(numbers[0::2]), sum(numbers[1::2]) / len(numbers[1::2]))
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                properties[match.group(1)] = float(match.group(2))
        if point is None:
            fail("item of %s in %s has no polygon" % (category, path))
        layer = category.split("_", 1)[-1]
        key = RATIO_KEYS.get(layer) if category.startswith("Ant.b") else None
        ratio = properties.get(key) if key else None
        if category.startswith("Ant.b") and ratio is None:
            fail("item of %s in %s has no %s value" % (category, path, key))
        items.append((category, point[0], point[1], ratio))
    return categories, items


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    work, gds, topcell = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(gds):
        fail("layout %s not found" % gds)

    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds),
               "-rd", "topcell=" + topcell, "-rd", "report=" + os.path.abspath(report),
               "-rd", "threads=" + threads]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail("klayout exited with %d, see %s" % (status, log))
    if not os.path.isfile(report):
        fail("klayout wrote no report, see %s" % log)

    categories, items = read_report(report)
    antenna = [item for item in items if item[0].startswith("Ant.")]

    # first layer that breaks the limit, for each gate
    gates = {}
    for category, x, y, ratio in antenna:
        gates.setdefault((round(x, 3), round(y, 3)), (category, ratio))
    summary = os.path.join(work, "antenna_strict.rpt")
    with open(summary, "w") as handle:
        handle.write("layout %s, cell %s\n" % (gds, topcell))
        handle.write("categories %d, antenna items %d, gates %d\n" % (len(categories), len(antenna), len(gates)))
        handle.write("%-16s %12s %12s %10s\n" % ("first rule", "gate x", "gate y", "ratio"))
        for (x, y), (category, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0)):
            handle.write("%-16s %12.3f %12.3f %10s\n" % (category, x, y, "-" if ratio is None else "%.1f" % ratio))
    counts = {}
    for category, *_ in antenna:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print("  %-16s %d" % (category, counts[category]))
    if antenna:
        (x, y), (category, ratio) = max(gates.items(), key=lambda entry: entry[1][1] or 0)
        fail("%d gates over the antenna limit in %s, worst %s %s at (%.3f, %.3f); see %s"
             % (len(gates), topcell, category, "-" if ratio is None else "%.1f" % ratio, x, y, summary))
    print("PASS no gate over the antenna limit in %s (%d categories checked); see %s"
          % (topcell, len(categories), summary))


if __name__ == "__main__":
    main()
