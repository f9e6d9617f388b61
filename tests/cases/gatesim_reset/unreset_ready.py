#!/usr/bin/env python3
# ============================================================================
# unreset_ready.py : partition netlist whose AWREADY flop has no reset
# ============================================================================
# Usage: unreset_ready.py GOOD_NETLIST BAD_NETLIST
# The flop behind zone_awready, through any output buffers, gets RESET_B
# tied high, so the port is unknown until the first clock edge.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
cells = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))

net = "zone_awready"
for _ in range(16):
    driver = next((c for c in cells if re.search(r"\.(X|Q)\(\s*" + re.escape(net) + r"\s*\)", c.group(3))), None)
    if driver is None:
        sys.exit(f"nothing drives {net} in {source}")
    if re.match(r"sg13g2_s?df", driver.group(1)):
        break
    found = re.search(r"\.A\(\s*(\\\S+\s|[^)\s]+)\s*\)", driver.group(3))
    if not found or not driver.group(1).startswith("sg13g2_buf"):
        sys.exit(f"{net} is driven by {driver.group(1)} {driver.group(2)}, not a buffer or flop")
    net = found.group(1).strip()
else:
    sys.exit("no flop found behind zone_awready")

pins, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", driver.group(3))
if count != 1:
    sys.exit(f"no RESET_B on {driver.group(2)}")
open(target, "w").write(text[:driver.start(3)] + pins + text[driver.end(3):])
print(f"RESET_B of {driver.group(2)} tied high")
