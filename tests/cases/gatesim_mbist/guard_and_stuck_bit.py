#!/usr/bin/env python3
# ============================================================================
# guard_and_stuck_bit.py : partition netlist with two MBIST faults
# ============================================================================
# Usage: guard_and_stuck_bit.py GOOD_NETLIST BAD_NETLIST
# A_MEN of u_mask is moved onto the macro's A_BIST_EN net, which breaks the
# guard cycle on each side of every BIST_EN change. Bit 5 of A_BIST_DIN of
# u_odd_low is tied low, so the March fails on that macro.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def macro(name):
    found = re.search(r"^\s*RM_IHPSG13_2P_\w+\s+\\" + name + r"\.\S*\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"no macro {name} in {source}")
    return found


mask = macro("u_mask")
bist_en = re.search(r"\.A_BIST_EN\(([^)]*)\)", mask.group(1)).group(1)
pins, count = re.subn(r"\.A_MEN\([^)]*\)", f".A_MEN({bist_en})", mask.group(1))
if count != 1:
    sys.exit("no A_MEN on u_mask")
text = text[:mask.start(1)] + pins + text[mask.end(1):]

odd_low = macro("u_odd_low")
bus = re.search(r"\.A_BIST_DIN\(\{(.*?)\}\)", odd_low.group(1), re.S)
if not bus:
    sys.exit("A_BIST_DIN of u_odd_low is not a concatenation")
bits = bus.group(1).split(",")
bits[len(bits) - 1 - 5] = "1'b0"
pins = odd_low.group(1)[:bus.start(1)] + ",".join(bits) + odd_low.group(1)[bus.end(1):]
text = text[:odd_low.start(1)] + pins + text[odd_low.end(1):]

open(target, "w").write(text)
print(f"A_MEN of u_mask on {bist_en}, A_BIST_DIN[5] of u_odd_low tied low")
